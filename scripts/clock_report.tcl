source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
if {![file readable $build/$stage/$design_name.odb]} {
  fail "no database at $build/$stage/$design_name.odb"
}
read_stage $stage
set block [ord::get_db_block]
source flow/rc.tcl
# routed stages are timed on their extraction at each corner, the tree stage on its clock nets' global
# routes and earlier ones on the placement estimate;
# the SDC is read once the parasitics are in, since its port reference is the register nearest the mean
source flow/parasitics.tcl
if {[file readable [spef_path $stage slow]]} {
  read_constraints_routed $stage
} else {
  # the tree stage judges its tree on the global routes of the clock nets that it routes alone
  set estimate -placement
  if {$stage eq "cts"} {
    set routes $build/cts/clock_routes.segs
    if {![file readable $routes]} {
      fail "no clock routes at $routes"
    }
    read_global_route_segments $routes
    clock_via_resistance
    set estimate -global_routing
  }
  estimate_parasitics $estimate
  set ::clock_tree_built 1
  read_sdc constraints/conceal_deblock.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
}
sta::worst_slack_cmd max
set failures {}

# fanout of every net in the clock networks
foreach port {clk ring_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # antenna diodes add capacitance but no fanout, as sign-off counts them
      if {$master eq "sg13g2_antennanp"} continue
      incr loads
      if {[string match {sg13g2_buf_*} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      # the tree builder's dummy loads drive nothing
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
    if {$loads > 8} {
      lappend failures "clock net [$net getName] has $loads loads, above the fanout limit of 8"
    }
  }
}

# registers: skew and insertion delay, against the clock budget of the specification
set budget {
  clk {slow {3.50 0.60} fast {1.60 0.30}}
  ring_clk {slow {1.50 0.40} fast {0.70 0.20}}
}
set report {}
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set register_pins($clock) $latencies
  if {![dict size $means]} {
    lappend failures "$clock reaches no register through a propagated clock"
    continue
  }
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [dict get $corners $corner]
    }
    set early [expr {[tcl::mathfunc::min {*}$times] * 1e9}]
    set late [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
    set mean [expr {[dict get $means $corner] * 1e9}]
    set register_mean($clock,$corner) $mean
    lappend report [format "%-9s %-5s registers %5d  insertion %.3f ns  earliest %.3f  latest %.3f  skew %.3f ns" \
      $clock $corner [llength $times] $mean $early $late [expr {$late - $early}]]
    lassign [dict get $budget $clock $corner] insertion_limit skew_limit
    if {$mean > $insertion_limit} {
      lappend failures [format "%s insertion %.3f ns at the %s corner, over %.2f ns" $clock $mean $corner $insertion_limit]
    }
    if {$late - $early > $skew_limit} {
      lappend failures [format "%s register skew %.3f ns at the %s corner, over %.2f ns" $clock [expr {$late - $early}] $corner $skew_limit]
    }
  }
}

# gated subtrees: where each clock gate's registers land against the register mean of clk
# A register belongs to the nearest clock gate above it on the clock tree.
proc gate_of {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set gate [$inst getName]
    } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      set gate [gate_of [[$inst findITerm A] getNet]]
    }
  }
  set gate_of_net($net) $gate
  return $gate
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] && [info exists register_pins(clk)]} {
  array unset landing
  dict for {pin corners} $register_pins(clk) {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set gate [gate_of $net]
    if {$gate ne ""} {
      lappend landing($gate) $corners
    }
  }
  set gated 0
  foreach gate [lsort $gates] {
    if {![info exists landing($gate)]} {
      lappend report [format "gate %s  no registers" $gate]
      continue
    }
    incr gated [llength $landing($gate)]
    set line [format "gate %-48s registers %4d" $gate [llength $landing($gate)]]
    foreach corner {slow fast} {
      set times [lmap corners $landing($gate) {expr {[dict get $corners $corner] * 1e9}}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set offset [expr {$mean - $register_mean(clk,$corner)}]
      append line [format "  %s mean %.3f (%.3f to %.3f) %+.3f ns" $corner $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $offset]
      set limit [expr {[lindex [dict get $budget clk $corner] 1] / 2.0}]
      if {abs($offset) > $limit} {
        lappend failures [format "gate %s registers land %+.3f ns from the register mean at the %s corner, beyond %.2f ns" \
          $gate $offset $corner $limit]
      }
    }
    lappend report $line
  }
  lappend report [format "clk       gates %d, gated registers %d of %d" [llength $gates] $gated [dict size $register_pins(clk)]]
}

# clock pin slew at the slow corner, against the 150 ps that sign-off allows at the typical corner
# The tree stage holds register clock pins to 0.13 ns on its own estimate, so that routing leaves
# them under 0.15 ns; SRAM clock pins are held by their own limit.
set over 0
set tree_over 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  set worst [expr {max($worst, $slew)}]
  if {$slew > 0.15} {
    incr over
  }
  if {$slew > 0.13 && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    incr tree_over
  }
}
lappend report [format "clock pins: worst slew %.3f ns at the slow corner, %d over 0.150 ns, %d register pins over 0.130 ns" \
  $worst $over $tree_over]
if {$stage eq "cts" && $tree_over} {
  lappend failures "$tree_over register clock pins over 0.130 ns at the slow corner after the tree"
}

# SRAM clock pins: advance on the mean register arrival
set sram_advance [dict create]
set limits {slow {0.9 1.1} fast {0.3 1e9}}
foreach corner {slow fast} {
  if {![info exists register_mean(clk,$corner)]} break
  set advances {}
  foreach inst [sram_instances] {
    foreach name {A_CLK B_CLK} {
      if {[$inst findITerm $name] eq "NULL"} continue
      set vertex [lindex [[sta::find_pin [$inst getName]/$name] vertices] 0]
      set times [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $times clk $corner]} {
        lappend failures "[$inst getName]/$name has no clock"
        continue
      }
      set advance [expr {$register_mean(clk,$corner) - [dict get $times clk $corner] * 1e9}]
      lappend advances $advance
      dict set sram_advance [$inst getName]/$name $corner $advance
      lassign [dict get $limits $corner] low high
      if {$advance < $low || $advance > $high} {
        lappend failures [format "%s/%s is %.3f ns ahead at the %s corner" [$inst getName] $name $advance $corner]
      }
    }
  }
  if {[llength $advances]} {
    lappend report [format "clk       %-5s SRAM pins %5d  advance %.3f to %.3f ns" $corner [llength $advances] \
      [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
  }
}

dict for {pin corners} $sram_advance {
  set line [format "sram %-48s" $pin]
  dict for {corner advance} $corners {
    append line [format "  %s advance %.3f ns" $corner $advance]
  }
  lappend report $line
}

set text [join [concat $report [lmap failure $failures {string cat "FAIL: " $failure}]] \n]
puts $text
set file [open $build/$stage/clock_report.txt w]
puts $file $text
close $file
if {[llength $failures]} {
  exit 1
}
puts "clock report passed"
