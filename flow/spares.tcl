source flow/common.tcl
read_stage gplace
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
      return [clock_root [[$inst findITerm $input] getNet]]
    }
  }
  return ""
}

# core bounds and the rows in each tile
set core_box [$block getCoreArea]
set tile [um $spare(tile)]
set columns [expr {int(ceil(double([$core_box xMax] - [$core_box xMin]) / $tile))}]
set rows [expr {int(ceil(double([$core_box yMax] - [$core_box yMin]) / $tile))}]
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $tile - ($x - [$core_box xMin]) % $tile}]} {
    set column [expr {($x - [$core_box xMin]) / $tile}]
    set line [expr {([$box yMin] - [$core_box yMin]) / $tile}]
    set right [expr {min([$box xMax], [$core_box xMin] + ($column + 1) * $tile)}]
    dict incr row_area "$column $line" [expr {($right - $x) / 1000}]
  }
}

# the clock with most flops in a tile clocks its spares
set flop_clock [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {($x - [$core_box xMin]) / $tile}] [expr {($y - [$core_box yMin]) / $tile}]"
  dict incr flop_clock "$key [clock_root [$clock_pin getNet]]"
}

set tie_low [$db findMaster [lindex $tie_low 0]]
set tie_high_master [$db findMaster [lindex $::tie_high 0]]
set scan_enable [$block findNet scan_en]
set groups 0
set spare_area 0.0
set ring_groups 0
# a tile takes a group when rows cover a fifth of it
set min_rows_um [expr {0.2 * $spare(tile) * $spare(tile) / 3.78}]
dict for {key length} $row_area {
  if {$length < $min_rows_um} {
    continue
  }
  lassign $key column line
  set core_count [expr {[dict exists $flop_clock "$key clk"] ? [dict get $flop_clock "$key clk"] : 0}]
  set ring_count [expr {[dict exists $flop_clock "$key ring_clk"] ? [dict get $flop_clock "$key ring_clk"] : 0}]
  set clock [expr {$ring_count > $core_count ? "ring_clk" : "clk"}]
  if {$clock eq "ring_clk"} {
    incr ring_groups
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set name "spare_${column}_${line}"
  set x [expr {[$core_box xMin] + $column * $tile + $tile / 2}]
  set y [expr {[$core_box yMin] + $line * $tile + $tile / 2}]
  # Each spare gate has tie cells of its own, beside it: a metal-only change that puts the gate to
  # use cuts only that gate's tie net, and no tie net spans the group.
  set members {}
  foreach {master_name count} $spare(masters) {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set gate ${name}_[regsub {^sg13g2_} $master_name {}]_$index
      set inst [odb::dbInst_create $block $master $gate]
      lappend members $inst
      set low_net ""
      set high_net ""
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![$iterm isClocked]} {
          switch $pin {
            CLK { $iterm connect $clock_net }
            RESET_B {
              if {$high_net eq ""} {
                set high_net [odb::dbNet_create $block ${gate}_high]
                set high [odb::dbInst_create $block $tie_high_master ${gate}_tiehi]
                [$high findITerm L_HI] connect $high_net
                lappend members $high
              }
              $iterm connect $high_net
            }
            SCE { $iterm connect $scan_enable }
            SCD { }
            default {
              if {$low_net eq ""} {
                set low_net [odb::dbNet_create $block ${gate}_low]
                set low [odb::dbInst_create $block $tie_low ${gate}_tielo]
                [$low findITerm L_LO] connect $low_net
                lappend members $low
              }
              $iterm connect $low_net
            }
          }
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        }
      }
    }
  }
  set slot 0
  foreach inst $members {
    $inst setLocation [expr {$x + ($slot % 4) * [um 8.16]}] [expr {$y + ($slot / 4) * [um 3.78]}]
    incr slot
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  incr groups
}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
puts [format "spares: %d groups (%d on ring_clk), %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $groups $ring_groups $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$spare_area < 0.02 * $cell_area} {
  fail "spare cells under 2% of the standard-cell area"
}

write_stage spares
