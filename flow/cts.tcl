source flow/common.tcl
read_stage place
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
read_sdc constraints/conceal_deblock.sdc
set out $build/cts
file mkdir $out

# the SRAM clock pins leave the register tree
set sram_pins {}
foreach inst [sram_instances] {
  set clock_pins {}
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    $iterm disconnect
    lappend clock_pins $iterm
  }
  lappend sram_pins $inst $clock_pins
}

# register trees
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lappend found $inst {*}[clock_buffers $output]
  }
  return $found
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks $output]
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# rise arrival of a clock pin in ns, at one corner
proc arrival {name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e9}]
}

proc mean_arrival {names corner} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [arrival $name $corner]}]
  }
  return [expr {$total / [llength $names]}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

# Taps are tree buffers whose output arrives within 80 ps of the target, the nearest one to the
# sink first, and with room for one more load under the fanout limit of 8.
proc nearest_tap {taps inst target} {
  set best ""
  set best_cost 1e30
  foreach {tap time} $taps {
    if {[llength [[[$tap findITerm X] getNet] getITerms]] > 8} continue
    set miss [expr {abs($time - $target)}]
    set cost [expr {($miss < 0.08 ? 0.0 : 1e6 * $miss) + [distance $tap $inst]}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc register_mean {} {
  return [expr {[dict get [lindex [::clock_arrival::measure clk] 2] slow] * 1e9}]
}

proc tree_taps {} {
  set taps {}
  foreach tap [clock_buffers [[[ord::get_db_block] findBTerm clk] getNet]] {
    if {[string match sram_clkbuf_* [$tap getName]]} continue
    lappend taps $tap [arrival [$tap getName]/X slow]
  }
  return $taps
}

# clock gates onto the tree, where their registers then arrive with the rest
# The tree builder puts a clock gate on the short tree that it builds for macros, which clocked the
# gate's 797 registers 2.2 ns ahead of the rest. The gate is moved to a tap of the register tree,
# and the macro tree's buffers, now without loads, are removed.
foreach gate $gates {
  set old_net [[$gate findITerm CLK] getNet]
  set gate_pin [$gate getName]/CLK
  set gated [sinks [[$gate findITerm GCLK] getNet]]
  set depth [expr {[mean_arrival $gated slow] - [arrival $gate_pin slow]}]
  set tap [nearest_tap [tree_taps] $gate [expr {[register_mean] - $depth}]]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$tap findITerm X] getNet]
  while {[llength [$old_net getITerms]] == 1 && [[lindex [$old_net getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  estimate_parasitics -placement
  puts "[$gate getName] on [$tap getName], gated registers [format %.3f [mean_arrival $gated slow]] ns"
}

# SRAM branch, one buffer for each macro, tapped where the tree is 1.0 ns earlier than the registers
estimate_parasitics -placement
set register_mean [register_mean]
puts "register mean arrival [format %.3f $register_mean] ns at the slow corner"
set taps [tree_taps]
set sram_advance 1.0
set stage_delay 0.2
set sram_buffers {}
set index 0
foreach {inst clock_pins} $sram_pins {
  set tap [nearest_tap $taps $inst [expr {$register_mean - $sram_advance - $stage_delay}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$tap findITerm X] getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $clock_pins {
    $iterm connect $net
  }
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $inst $buffer $clock_pins
  incr index
}
global_connect
estimate_parasitics -placement

# retap each branch once on the measured advance
foreach {inst buffer clock_pins} $sram_buffers {
  set pin [$inst getName]/[[[lindex $clock_pins 0] getMTerm] getName]
  set branch [expr {[arrival $pin slow] - [arrival [$buffer getName]/A slow]}]
  set tap [nearest_tap $taps $inst [expr {$register_mean - $sram_advance - $branch}]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$tap findITerm X] getNet]
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
}
estimate_parasitics -placement

# Branches still more than 60 ps off the target are tuned by the size of their buffer, which moves
# the advance by tens of picoseconds without changing the wires.
proc tune_srams {rounds} {
  global sram_buffers sram_advance register_mean
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach {inst buffer clock_pins} $sram_buffers {
      set pin [$inst getName]/[[[lindex $clock_pins 0] getMTerm] getName]
      set advance [expr {$register_mean - [arrival $pin slow]}]
      set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
      if {$advance > $sram_advance + 0.06 && $size > 0} {
        incr size -1
      } elseif {$advance < $sram_advance - 0.06 && $size < [llength $sizes] - 1} {
        incr size
      } else {
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
      puts [format "round %d: %s %.3f ns ahead, buffer now %s" $round [$inst getName] $advance [lindex $sizes $size]]
      incr changed
    }
    estimate_parasitics -placement
    if {!$changed} break
  }
}

# tree legal before timing
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# constraints again, now against the mean arrival of the built tree
set ::clock_tree_built 1
tee -file $out/sdc.log {read_sdc constraints/conceal_deblock.sdc}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [register_mean]
tune_srams 4
tee -file $out/tree.txt {report_clock_skew}

# electrical, setup and hold repair at both corners
repair_design -max_wire_length 800
repair_timing -setup -repair_tns 10 -setup_margin 0.0
repair_timing -hold -hold_margin 0.03 -repair_tns 100
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
tee -file $out/check_placement.txt {check_placement -verbose}
estimate_parasitics -placement

file delete $out/timing.txt
foreach command {
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_tns -max -digits 3}
  {report_tns -min -digits 3}
  {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 20 -format end}
  {report_checks -path_delay min -corner slow -group_path_count 5 -format end}
} {
  tee -file $out/timing.txt -append $command
}
foreach corner {slow fast} {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    set wns [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    puts "$corner $side wns [format %.3f $wns] tns [format %.3f $tns]"
  }
}
tee -file $out/area.txt report_design_area

write_stage cts
