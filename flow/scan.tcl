source flow/common.tcl
read_stage floorplan

# scan flops go in before the grid: scan_replace stops on a database with a grid on this kit
set_dft_config -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set plain 0
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  } elseif {[regexp {^sg13g2_(df|dll|dlh)} $master]} {
    puts "plain flop or latch left: [$inst getName] ($master)"
    incr plain
  }
}
puts "scan flops $replaced, plain flops $plain"
if {$plain > 0} {
  fail "$plain flops have no scan twin"
}

write_stage scan
