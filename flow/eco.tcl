source flow/common.tcl
source flow/parasitics.tcl
read_stage route
set block [ord::get_db_block]
source flow/rc.tcl
set out $build/eco
file mkdir $out

# timing on the routed extraction of the route stage
read_constraints_routed route
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "routed setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}

# Wires of every net on a new, resized or moved cell are destroyed, so that the router takes
# those nets from their new guides and does not keep stale segments.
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

# one repair round when either slack is short of 20 ps, which leaves room for the difference
# between this extraction and sign-off's
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {$setup < 0.02e-9 || $hold < 0.02e-9} {
  remove_fillers
  set before [snapshot]
  foreach {layer adjustment} {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  destroy_touched_wires $before
  # after 5,073 nets lost their wires the incremental route ran 50 minutes and stopped with
  # GRT-0232, so what congestion is left goes to the detailed router
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/drc.rpt
  if {[check_antennas]} {
    repair_antennas -ratio_margin 10
    detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/drc_antenna.rpt
  }
  filler_placement $fill_cells
  global_connect
}
tee -file $out/antenna.txt {check_antennas -verbose}
if {![design_is_routed]} {
  fail "nets left unrouted after the ECO"
}

write_stage eco
