source flow/common.tcl
read_stage place
set block [ord::get_db_block]
source flow/rc.tcl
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
proc arrival {name corner {clock clk}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

proc mean_arrival {names corner} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [arrival $name $corner]}]
  }
  return [expr {$total / [llength $names]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# where a load sits: a macro's clock pin, or the middle of a cell
proc load_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [center [$iterm getInst]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

set macro_boxes {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc segment_blocked {x0 y0 x1 y1} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} {
      return 1
    }
  }
  return 0
}

# A wire between two points must go round a macro when both L-shaped routes between them cross one.
# Such wires come out up to twice as long as the tree builder's estimate.
proc detour {a b} {
  lassign $a ax ay
  lassign $b bx by
  set first [expr {[segment_blocked $ax $ay $bx $ay] || [segment_blocked $bx $ay $bx $by]}]
  set second [expr {[segment_blocked $ax $ay $ax $by] || [segment_blocked $ax $by $bx $by]}]
  return [expr {$first && $second}]
}

# Taps are tree buffers whose output arrives within 80 ps of the target, the nearest one to the
# sink first, with room for one more load under the fanout limit of 8, and without a detour
# round a macro.
proc nearest_tap {taps point target} {
  set best ""
  set best_cost 1e30
  foreach {tap time} $taps {
    if {[llength [[[$tap findITerm X] getNet] getITerms]] > 8} continue
    set miss [expr {abs($time - $target)}]
    set tap_point [center $tap]
    set cost [expr {($miss < 0.08 ? 0.0 : 1e6 * $miss) + [distance $tap_point $point]}]
    if {[detour $tap_point $point]} {
      set cost [expr {$cost + 1e4}]
    }
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc register_mean {{corner slow}} {
  return [expr {[dict get [lindex [::clock_arrival::measure clk] 2] $corner] * 1e9}]
}

proc tree_taps {} {
  set taps {}
  foreach tap [clock_buffers [[[ord::get_db_block] findBTerm clk] getNet]] {
    if {[string match sram_clkbuf_* [$tap getName]]} continue
    lappend taps $tap [arrival [$tap getName]/X slow]
  }
  return $taps
}

# loads across a macro row
# The tree builder estimates every wire as straight, so a tree net whose load lies beyond a macro row
# is routed round the row through a gap and arrives up to 1 ns late. Each such load moves to a buffer
# of the same tree on its own side whose output arrives within 80 ps of its old driver's, and buffers
# left without loads are removed.
proc subtree {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return [list $inst]
  }
  return [concat [list $inst] [clock_buffers [$output getNet]]]
}

proc reparent_detours {root_net clock} {
  set buffers [clock_buffers $root_net]
  set times [dict create]
  foreach buffer $buffers {
    dict set times $buffer [arrival [$buffer getName]/X slow $clock]
  }
  set moved 0
  set stranded 0
  foreach driver $buffers {
    set net [[$driver findITerm X] getNet]
    set driver_point [center $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set point [load_point $iterm]
      if {![detour $driver_point $point]} continue
      set below [subtree [$iterm getInst]]
      set best ""
      set best_cost 1e30
      foreach candidate $buffers {
        if {$candidate eq $driver || [lsearch -exact $below $candidate] >= 0} continue
        if {abs([dict get $times $candidate] - [dict get $times $driver]) > 0.08} continue
        set candidate_net [[$candidate findITerm X] getNet]
        if {[llength [$candidate_net getITerms]] > 8} continue
        set candidate_point [center $candidate]
        if {[detour $candidate_point $point]} continue
        set cost [distance $candidate_point $point]
        if {$cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        incr stranded
        puts "no tap on its own side for [[$iterm getInst] getName] on [$net getName]"
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr moved
    }
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach buffer [clock_buffers $root_net] {
      set net [[$buffer findITerm X] getNet]
      if {[llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set again 1
      break
    }
  }
  puts "[$root_net getName]: $moved loads moved to their own side of a macro row, $stranded left, $removed buffers removed"
}

estimate_parasitics -placement
sta::worst_slack_cmd max
reparent_detours [[$block findBTerm clk] getNet] clk
reparent_detours [[$block findBTerm ring_clk] getNet] ring_clk
foreach gate $gates {
  reparent_detours [[$gate findITerm GCLK] getNet] clk
}
estimate_parasitics -placement

# early subtrees
# The tree builder leaves whole subtrees up to 0.4 ns ahead of the rest (the northwest arm, and the
# gated registers). A subtree of 64 registers or more whose latest register is still ahead of the mean,
# and whose mean is more than 120 ps ahead, gets one more buffer stage at its top, and the registers are
# measured again.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc balance_subtrees {rounds} {
  global block
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [expr {[dict get $means slow] * 1e9}]
    array unset count
    array unset total
    array unset latest
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners slow] * 1e9}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set node [driver_of $net]
        if {$node eq ""} break
        set master [[$node getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          set input A
        } elseif {$master eq "sg13g2_slgcp_1"} {
          set input CLK
        } else {
          break
        }
        incr count($node)
        set total($node) [expr {([info exists total($node)] ? $total($node) : 0.0) + $time}]
        set latest($node) [expr {max([info exists latest($node)] ? $latest($node) : -1e9, $time)}]
        set net [[$node findITerm $input] getNet]
      }
    }
    set early {}
    foreach node [array names count] {
      if {$count($node) < 64 || ![string match sg13g2_buf_* [[$node getMaster] getName]]} continue
      if {$latest($node) < $mean && $total($node) / $count($node) < $mean - 0.12} {
        lappend early $node
      }
    }
    set tops {}
    foreach node $early {
      set parent [driver_of [[$node findITerm A] getNet]]
      while {$parent ne "" && [[$parent getMaster] getName] eq "sg13g2_slgcp_1"} {
        set parent [driver_of [[$parent findITerm CLK] getNet]]
      }
      if {$parent eq "" || [lsearch -exact $early $parent] < 0} {
        lappend tops $node
      }
    }
    if {![llength $tops]} break
    foreach node $tops {
      set input_net [[$node findITerm A] getNet]
      set name clkbal_${round}_[$node getName]
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$node findITerm A] disconnect
      [$stage findITerm A] connect $input_net
      [$stage findITerm X] connect $net
      [$node findITerm A] connect $net
      lassign [$node getLocation] x y
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      puts [format "round %d: %s, %d registers %.3f ns ahead of the mean, one more stage" $round [$node getName] \
        $count($node) [expr {$mean - $total($node) / $count($node)}]]
    }
    global_connect
    estimate_parasitics -placement
  }
}
balance_subtrees 5

# clock gates onto the tree, where their registers then arrive with the rest
# The tree builder puts a clock gate on the short tree that it builds for macros, which clocked the
# gate's 797 registers 2.2 ns ahead of the rest. The gate is moved to a tap of the register tree,
# and the macro tree's buffers, now without loads, are removed.
foreach gate $gates {
  set old_net [[$gate findITerm CLK] getNet]
  set gate_pin [$gate getName]/CLK
  set gated [sinks [[$gate findITerm GCLK] getNet]]
  set depth [expr {[mean_arrival $gated slow] - [arrival $gate_pin slow]}]
  # aimed 100 ps early, since an early subtree can be delayed afterwards and a late one cannot
  set tap [nearest_tap [tree_taps] [center $gate] [expr {[register_mean] - $depth - 0.1}]]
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

balance_subtrees 3

# late subtrees
# The tree builder hangs some branches on a parent far across the die: in run 4 one level-3 buffer
# drove a 1.35 mm wire from the west arm to the east, and its 461 registers arrived up to 0.47 ns
# after the mean. The top of such a subtree (64 registers or more, all after the mean and their mean
# more than 120 ps after it) moves to a tree buffer within 400 um whose output arrives that much
# earlier than its current input; where there is none, its driver takes the largest buffer.
proc advance_subtrees {rounds} {
  global block
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [expr {[dict get $means slow] * 1e9}]
    array unset count
    array unset total
    array unset earliest
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners slow] * 1e9}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set node [driver_of $net]
        if {$node eq ""} break
        set master [[$node getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          set input A
        } elseif {$master eq "sg13g2_slgcp_1"} {
          set input CLK
        } else {
          break
        }
        incr count($node)
        set total($node) [expr {([info exists total($node)] ? $total($node) : 0.0) + $time}]
        set earliest($node) [expr {min([info exists earliest($node)] ? $earliest($node) : 1e9, $time)}]
        set net [[$node findITerm $input] getNet]
      }
    }
    set late {}
    foreach node [array names count] {
      if {$count($node) < 64 || ![string match sg13g2_buf_* [[$node getMaster] getName]]} continue
      if {$earliest($node) > $mean && $total($node) / $count($node) > $mean + 0.12} {
        lappend late $node
      }
    }
    set tops {}
    foreach node $late {
      set parent [driver_of [[$node findITerm A] getNet]]
      if {$parent eq "" || [lsearch -exact $late $parent] < 0} {
        lappend tops $node
      }
    }
    if {![llength $tops]} break
    set taps [tree_taps]
    foreach node $tops {
      set lateness [expr {$total($node) / $count($node) - $mean}]
      set target [expr {[arrival [$node getName]/A slow] - $lateness}]
      set below [subtree $node]
      set point [center $node]
      set best ""
      set best_cost 1e30
      foreach {tap time} $taps {
        if {[lsearch -exact $below $tap] >= 0} continue
        if {[llength [[[$tap findITerm X] getNet] getITerms]] > 8} continue
        set tap_point [center $tap]
        set length [distance $tap_point $point]
        if {$length > 400 || [detour $tap_point $point]} continue
        set cost [expr {abs($time - $target) + $length / 4000.0}]
        if {$cost < $best_cost} {
          set best $tap
          set best_cost $cost
        }
      }
      set driver [driver_of [[$node findITerm A] getNet]]
      if {$best ne "" && abs([dict get $taps $best] - $target) < 0.1} {
        [$node findITerm A] disconnect
        [$node findITerm A] connect [[$best findITerm X] getNet]
        set action "moved to [$best getName]"
      } elseif {$driver ne "" && [[$driver getMaster] getName] ne "sg13g2_buf_16" && \
                [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        set action "driver [$driver getName] to sg13g2_buf_16"
      } else {
        set action "left"
      }
      puts [format "round %d: %s, %d registers %.3f ns after the mean, %s" $round [$node getName] \
        $count($node) $lateness $action]
    }
    estimate_parasitics -placement
  }
}
advance_subtrees 4

# SRAM branch
# Each macro gets a buffer beside a tap that is no later than the target, near the macro and with no
# macro in the way. Near the macros the tree's levels lie 0.3 to 1 ns from the target, so the branch
# is then brought to an advance of 1.0 ns by a chain of delay stages in front of the buffer, and the
# last 60 ps by the buffer's size.
estimate_parasitics -placement
set register_mean [register_mean]
puts "register mean arrival [format %.3f $register_mean] ns at the slow corner"
set taps [tree_taps]
set sram_advance 1.0
set stage_delay 0.35

# A tap 400 um further away costs as much as one more delay stage of about 0.2 ns.
proc branch_tap {point target} {
  global taps
  foreach around {0 1} {
    set best ""
    set best_cost 1e30
    foreach {tap time} $taps {
      if {[llength [[[$tap findITerm X] getNet] getITerms]] > 8} continue
      if {$time > $target + 0.05} continue
      set tap_point [center $tap]
      if {!$around && [detour $tap_point $point]} continue
      set cost [expr {[distance $tap_point $point] / 400.0 + max(0.0, $target - $time) / 0.2}]
      if {$cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  fail "no tap for an SRAM branch at [format %.3f $target] ns among [expr {[llength $taps] / 2}] taps"
}

# The branch buffer at the tap drives the long wire to a second buffer beside the macro's clock pins.
# With the only buffer at the tap, run 4 drove up to 1.4 mm of wire straight into the pins, at a slew
# of 1.87 ns against the macro's 0.595 ns, and the wire's routed length set the advance.
set sram_buffers {}
set index 0
foreach {inst clock_pins} $sram_pins {
  set point [load_point [lindex $clock_pins 0]]
  set tap [branch_tap $point [expr {$register_mean - $sram_advance - $stage_delay}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$tap findITerm X] getNet]
  [$buffer findITerm X] connect $net
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clkleaf_$index]
  set leaf_net [odb::dbNet_create $block sram_clkleaf_net_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $clock_pins {
    $iterm connect $leaf_net
  }
  lassign $point x y
  set box [$inst getBBox]
  set clearance [expr {[um $floorplan(halo)] + [um 4]}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $clearance - [[$leaf getMaster] getHeight]}]
  } else {
    set y [expr {[$box yMax] + $clearance}]
  }
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend sram_buffers $inst $buffer $clock_pins
  incr index
}
global_connect
estimate_parasitics -placement

# one more sg13g2_buf_2 stage at the head of a branch's chain
proc add_stage {buffer} {
  global block
  set head $buffer
  while {1} {
    set input [[$head findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sram_clkdly_* [$driver getName]]} break
    set head $driver
  }
  set tap_net [[$head findITerm A] getNet]
  set count 0
  while {[$block findInst sram_clkdly_[$buffer getName]_$count] ne "NULL"} {
    incr count
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] sram_clkdly_[$buffer getName]_$count]
  set net [odb::dbNet_create $block sram_clkdly_net_[$buffer getName]_$count]
  $net setSigType CLOCK
  [$head findITerm A] disconnect
  [$stage findITerm A] connect $tap_net
  [$stage findITerm X] connect $net
  [$head findITerm A] connect $net
  lassign [$head getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
}

# the buffer at the tap drives the branch's long wire, so it takes sizes from sg13g2_buf_4 up
proc balance_srams {rounds} {
  global sram_buffers sram_advance register_mean
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set fast_mean [register_mean fast]
    foreach {inst buffer clock_pins} $sram_buffers {
      set pin [$inst getName]/[[[lindex $clock_pins 0] getMTerm] getName]
      set advance [expr {$register_mean - [arrival $pin slow]}]
      set error [expr {$advance - $sram_advance}]
      set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
      # the fast corner needs 0.3 ns; a branch short of 0.33 there is made faster while the slow
      # corner stays under 1.04
      set fast_advance [expr {$fast_mean - [arrival $pin fast]}]
      if {$fast_advance < 0.33 && $advance < 1.04 && $error >= -0.06} {
        set error -0.07
      }
      # one size step moves a branch by about 0.17 ns, so a tolerance of 0.06 ns made run 4's
      # u_work1 branch swing between 0.891 and 1.066 ns; 0.08 keeps it inside the window
      if {$error > 0.15 || ($error > 0.08 && $size == 0)} {
        add_stage $buffer
        set action "one more delay stage"
      } elseif {abs($error) > 0.08} {
        set size [expr {$error > 0 ? $size - 1 : $size + 1}]
        if {$size < 0 || $size >= [llength $sizes]} continue
        $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
        set action "buffer [lindex $sizes $size]"
      } else {
        continue
      }
      puts [format "round %d: %s %.3f ns ahead, %s" $round [$inst getName] $advance $action]
      incr changed
    }
    global_connect
    estimate_parasitics -placement
    if {!$changed} break
  }
  fine_tune_srams
}

# One size step of the buffer at the tap moves a branch by up to 0.19 ns, so a branch can swing
# across the window. Such a branch takes the pair of sizes, at the tap and beside the macro, that
# brings it nearest the target, keeping 0.33 ns at the fast corner. A resized cell's nets lose their
# estimate, so each pair is timed on a new one.
proc fine_tune_srams {} {
  global sram_buffers sram_advance register_mean
  set fast_mean [register_mean fast]
  foreach {inst buffer clock_pins} $sram_buffers {
    set pin [$inst getName]/[[[lindex $clock_pins 0] getMTerm] getName]
    if {abs($register_mean - [arrival $pin slow] - $sram_advance) <= 0.08} continue
    set leaf [driver_of [[lindex $clock_pins 0] getNet]]
    set best {}
    set best_error 1e9
    foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      foreach leaf_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        $leaf swapMaster [[ord::get_db] findMaster $leaf_size]
        estimate_parasitics -placement
        set error [expr {abs($register_mean - [arrival $pin slow] - $sram_advance)}]
        if {$fast_mean - [arrival $pin fast] < 0.33} {
          set error [expr {$error + 1.0}]
        }
        if {$error < $best_error} {
          set best [list $size $leaf_size]
          set best_error $error
        }
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    puts [format "%s: %s at the tap, %s at the macro, %.3f ns from the target" [$inst getName] {*}$best $best_error]
  }
  estimate_parasitics -placement
}
balance_srams 12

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
balance_srams 4
tee -file $out/tree.txt {report_clock_skew}

# electrical, setup and hold repair at both corners
repair_design -max_wire_length 800
repair_timing -setup -repair_tns 10 -setup_margin 0.0
repair_timing -hold -hold_margin 0.03 -repair_tns 100
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# The SRAM branches are balanced once more on the legal rows, since repair and legalization moved
# one of them 0.1 ns out of its window in run 4.
estimate_parasitics -placement
set register_mean [register_mean]
balance_srams 4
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
