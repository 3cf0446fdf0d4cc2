source flow/common.tcl
source flow/parasitics.tcl
read_stage eco
set block [ord::get_db_block]
source flow/rc.tcl
set out $build/eco_size
file mkdir $out

# timing on the extraction of the first ECO round
read_constraints_routed eco
puts [format "routed setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}

proc destroy_touched_wires {before} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  puts "wires destroyed on $count nets"
}

# The first round buffered and rerouted 4,288 nets, and some rerouted nets came out much longer than
# its estimate, so this round mends slew and capacitance on the new extraction and repairs setup by
# sizing and pin swaps alone, which keeps cells in place and touches few wires.
remove_fillers
set before [snapshot]
foreach {layer adjustment} {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.02
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
destroy_touched_wires $before
# after 5,073 nets lost their wires the incremental route ran 50 minutes and stopped with
# GRT-0232, so what congestion is left goes to the detailed router
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/drc.rpt
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/drc_antenna.rpt
  incr round
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
tee -file $out/antenna.txt {check_antennas -verbose}
write_stage eco_size
if {![design_is_routed]} {
  fail "nets left unrouted after the sizing ECO"
}
