source flow/common.tcl
read_stage place
set block [ord::get_db_block]
source flow/rc.tcl
set_dont_use $dont_use
read_sdc constraints/conceal_deblock.sdc
set out $build/cts
file mkdir $out

# Every correction below is timed by estimate: on the placement estimate until the clock nets are
# routed globally at the end of the stage, and then on their global routes, which are brought up to
# date incrementally after each edit (see "the tree on its own global route").
set clock_estimate placement
proc estimate {} {
  if {$::clock_estimate eq "placement"} {
    estimate_parasitics -placement
    return
  }
  global_route -end_incremental -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# insert_buffer keeps the resizer's parasitics up to date, which it can only do on the placement
# estimate (EST-0104 on global routes), so buffers are inserted on that estimate and timed after.
proc parasitics_for_insertion {} {
  if {$::clock_estimate ne "placement"} {
    estimate_parasitics -placement
  }
}

# Legalization. Once the clock nets are routed, the router follows every cell that moves and knows
# only the clock nets: a moved register or clock gate, which also has signal pins, stopped the
# router (segmentation fault in addDirtyNet). So on global routes only the cells whose every signal
# pin is on a clock net (the tree's buffers) may move, and the others are held in place meanwhile.
proc legalize {} {
  set held {}
  if {$::clock_estimate ne "placement"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set clock 0
      set other 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
          set clock 1
        } else {
          set other 1
        }
      }
      if {$other || !$clock} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Instances taken in name order. Arrays keyed by database handles list their keys in an order that
# follows memory addresses, and the greedy tap choices below depend on the order of their candidates.
proc by_name {insts} {
  return [lmap pair [lsort -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $pair 1}]
}

# register trunk
# The tree builder delays the whole register tree by a chain of sg13g2_buf_16 stages to balance it
# against the clock gates on its macro tree. The gates move onto the register tree below, so the
# chain only adds insertion, and the register tree's root takes the chain's input instead.
set trunk_root [driver_of [$block findNet clk_regs]]
set chain {}
set input [[$trunk_root findITerm A] getNet]
while {1} {
  set stage [driver_of $input]
  if {$stage eq "" || ![string match delaybuf_* [$stage getName]] || [llength [$input getITerms]] != 2} break
  lappend chain $stage
  set input [[$stage findITerm A] getNet]
}
[$trunk_root findITerm A] disconnect
[$trunk_root findITerm A] connect $input
foreach stage $chain {
  set net [[$stage findITerm X] getNet]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}
puts "register trunk: [llength $chain] delay stages removed"
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

# the nets of a clock's tree, through buffers and clock gates
proc tree_nets {port} {
  return [tree_nets_below [[[ord::get_db_block] findBTerm $port] getNet]]
}

proc tree_nets_below {root_net} {
  set found {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$iterm getInst] findITerm X]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        set output [[$iterm getInst] findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# The tree builder gives the top of some gated trees 16 branches, over the fanout limit of 8. The
# branches of such a net are split in groups of eight or fewer by position, each behind a new buffer,
# so that every branch takes the same extra stage.
foreach net [concat [tree_nets clk] [tree_nets ring_clk]] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach pin $group {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
      set x [expr {$x + $px / [llength $group]}]
      set y [expr {$y + $py / [llength $group]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [sta::find_net [$net getName]] -load_pins $group \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name clkbuf_split -net_name clknet_split
    [[sta::sta_to_db_pin [lindex $group 0]] getNet] setSigType CLOCK
  }
  puts "[$net getName]: [llength $loads] loads split in $groups groups"
}

# The tree builder gives some gated trees leaf nets that spread their registers over up to 1 mm, with
# clock pin slews of up to 1.1 ns. The registers of a net that spans 300 um or more are grouped by
# 200 um squares, and each group gets a buffer of its own, so that every register of the net takes the
# same extra stage.
foreach gate $gates {
  foreach net [tree_nets_below [[$gate findITerm GCLK] getNet]] {
    set groups [dict create]
    set registers 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [expr {$x / [um 200]}],[expr {$y / [um 200]}] \
        [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend xs $x
      lappend ys $y
      incr registers
    }
    if {[dict size $groups] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < [um 300]} continue
    dict for {square group} $groups {
      set x 0.0
      set y 0.0
      foreach pin $group {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        set x [expr {$x + $px / [llength $group]}]
        set y [expr {$y + $py / [llength $group]}]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] -load_pins $group \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name clkbuf_spread -net_name clknet_spread
      [[sta::sta_to_db_pin [lindex $group 0]] getNet] setSigType CLOCK
    }
    puts "[$net getName]: $registers registers over [dict size $groups] squares of 200 um, each buffered"
  }
}

# The kit's clock gate has drive strength 1, with 0.163 ns of slew into eight clock pins and no wire,
# so every gate drives its registers through a buffer. The tree builder skips a gated net of one sink.
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins $loads \
    -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] -buffer_name clkbuf_gate -net_name clknet_gate
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  puts "[$gate getName]: [llength $loads] registers on the gate's own net, buffered"
}
set_propagated_clock [all_clocks]
estimate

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

# rise arrival of a clock pin in ns, at one corner
# The arrivals are brought up to date without the required times, which are found again on every
# call once the clock gates are in, and took most of the run.
proc arrival {name corner {clock clk}} {
  sta::find_timing_cmd 0
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  return [expr {[dict get $times $clock $corner] * 1e9}]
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

# A tap is a tree buffer whose output arrives within 80 ps of the target at the sink, and with room
# for one more load under the fanout limit of 8. The wire between them is taken at 0.1 ns a
# millimetre, growing with the square of its length, since a long wire also slows the slew at the sink.
# The nearest such tap wins, searched within 150 um first and then twice as far at each step, because
# a long wire also delays every other load of its tap. Where no tap arrives within 80 ps, the one
# nearest the target in time wins. A tap that needs a detour round a macro serves only where no other
# does. The table holds each tap with its arrival and position, and taps in skip are left out.
proc wire_delay {length} {
  return [expr {1e-4 * $length * (1.0 + 1e-3 * $length)}]
}

proc nearest_tap {table point target {skip {}} {limit 1e9}} {
  set fallback {}
  foreach around {0 1} {
    set nearest ""
    set nearest_miss 1e30
    foreach reach [lmap step {150 300 600 1200 1e9} {expr {min($step, $limit)}}] {
      set best ""
      set best_length 1e30
      foreach {tap time tap_point} $table {
        if {[dict exists $skip $tap]} continue
        set length [distance $tap_point $point]
        if {$length > $reach} continue
        set miss [expr {abs($time + [wire_delay $length] - $target)}]
        if {$miss >= 0.08 && $miss >= $nearest_miss || $miss < 0.08 && $length >= $best_length} continue
        if {[llength [[[$tap findITerm X] getNet] getITerms]] > 8 || [detour $tap_point $point] != $around} continue
        if {$miss < 0.08} {
          set best $tap
          set best_length $length
        } else {
          set nearest $tap
          set nearest_miss $miss
        }
      }
      if {$best ne ""} {
        return $best
      }
    }
    lappend fallback $nearest
  }
  return [lindex [lsearch -all -inline -not $fallback {}] 0]
}

proc register_mean {{corner slow}} {
  return [expr {[dict get [lindex [::clock_arrival::measure clk] 2] $corner] * 1e9}]
}

proc tree_taps {} {
  set taps {}
  foreach tap [clock_buffers [[[ord::get_db_block] findBTerm clk] getNet]] {
    if {[string match sram_clk* [$tap getName]] || [string match clkdelay_* [$tap getName]]} continue
    lappend taps $tap [arrival [$tap getName]/X slow]
  }
  return $taps
}

proc tap_table {} {
  set table {}
  foreach {tap time} [tree_taps] {
    lappend table $tap $time [center $tap]
  }
  return $table
}

# buffers of a tree left with no load but the tree builder's dummy loads, removed from the leaves up
proc remove_idle_buffers {root_net} {
  set removed 0
  while {1} {
    set idle {}
    foreach buffer [clock_buffers $root_net] {
      set dummies {}
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set output [$load findITerm X]
        if {![string match sg13g2_buf_* [[$load getMaster] getName]] || [$output getNet] ne "NULL"} {
          set dummies {}
          break
        }
        lappend dummies $load
      }
      if {[llength $dummies] || [llength [[[$buffer findITerm X] getNet] getITerms]] == 1} {
        lappend idle {*}$dummies $buffer
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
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

proc reparent_detours {root_nets clock {reach 1e9}} {
  set times [dict create]
  foreach root_net $root_nets {
    foreach buffer [clock_buffers $root_net] {
      dict set times $buffer [arrival [$buffer getName]/X slow $clock]
    }
  }
  foreach root_net $root_nets {
    reparent_tree $root_net $times $reach
  }
}

# the loads of one tree, whose buffers were all timed before any load moved; reach is the farthest a
# new driver may be, as a multiple of the old driver's straight distance
proc reparent_tree {root_net times reach} {
  set buffers [clock_buffers $root_net]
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
        if {$cost < $best_cost && $cost < $reach * [distance $driver_point $point]} {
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
  set removed [remove_idle_buffers $root_net]
  if {$moved + $stranded + $removed} {
    puts "[$root_net getName]: $moved loads moved to their own side of a macro row, $stranded left, $removed buffers removed"
  }
}

# clock cells off the keep-outs
# The tree builder moves every clock gate to the middle of its registers and leaves it and its own
# buffers unlegalized, some in a macro's halo, in the notch or between two stacked macros. Legalizing
# takes such a cell to the nearest row, which can lie on the far side of a macro stack from its
# driver and loads. Each such cell first moves out beside the keep-out on the side nearest the cells
# that it drives and is driven by, and the tree is legalized before any arrival is measured, so that
# every correction below sees legal positions.
set keepouts {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set halo [um $floorplan(halo)]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set merged 1
while {$merged} {
  set merged 0
  for {set first 0} {$first < [llength $keepouts] && !$merged} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $keepouts]} {incr second} {
      lassign [lindex $keepouts $first] ax0 ay0 ax1 ay1
      lassign [lindex $keepouts $second] bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set keepouts [lreplace $keepouts $second $second]
        lset keepouts $first [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
          [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set merged 1
        break
      }
    }
  }
}

proc keepout_at {x y width height} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc clear_keepout {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set box [keepout_at $x $y $width $height]
  if {$box eq ""} {
    return 0
  }
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend points [center [$load getInst]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {A GATE} && [driver_of $net] ne ""} {
      lappend points [center [driver_of $net]]
    }
  }
  lassign $box x0 y0 x1 y1
  set best ""
  set best_cost 1e30
  foreach candidate [list [list $x [expr {$y0 - $height}]] [list $x $y1] [list [expr {$x0 - $width}] $y] [list $x1 $y]] {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cy < [$core yMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax]} continue
    if {[keepout_at $cx $cy $width $height] ne ""} continue
    set cost 0.0
    foreach point $points {
      set cost [expr {$cost + [distance $candidate $point]}]
    }
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return 0
  }
  $inst setLocation {*}$best
  return 1
}

set cleared 0
foreach net [lreverse [concat [tree_nets clk] [tree_nets ring_clk]]] {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1")} {
      incr cleared [clear_keepout [$iterm getInst]]
    }
  }
}
puts "$cleared clock cells moved off the keep-outs"

# clock gates onto long wires
# A gate whose loads lie more than 50 um away drives them through an sg13g2_buf_16 beside it. The
# gate's drive strength of 1 made its delay follow its load at 4.2 ps a femtofarad on the tree trial,
# and the four g_hold gates, 410 um from the buffer they drive, were timed on 66 fF and routed with
# 113 fF: their 512 registers landed 0.37 to 0.46 ns later than on the tree's estimate, the latest of
# the final database.
set driven 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set point [center $gate]
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[distance $point [load_point $iterm]] > 50} {
      set far 1
    }
  }
  if {!$far} continue
  insert_buffer -buffer_cell sg13g2_buf_16 -net [sta::find_net [$net getName]] -load_pins $loads \
    -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] -buffer_name clkbuf_gatewire -net_name clknet_gatewire
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  incr driven
}
puts "$driven clock gates drive their wires through an sg13g2_buf_16"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

estimate
reparent_detours [list [[$block findBTerm clk] getNet]] clk
reparent_detours [list [[$block findBTerm ring_clk] getNet]] ring_clk
# A gated tree has few buffers, and a load that moved to one of them across the die in a trial saw a
# slew of over 1 ns, so a load below a gate moves only to a buffer nearer than its old driver.
reparent_detours [lmap gate $gates {[$gate findITerm GCLK] getNet}] clk 1.0
estimate

# clock gates onto the tree
# The tree builder clocks every clock gate from the short tree that it builds for macros, about 2 ns
# ahead of the registers. Each gate moves to the register-tree tap that arrives one gated-subtree
# delay ahead of the mean of the ungated registers, and the macro tree is removed. The gates move
# before any subtree is balanced, since gated registers on the macro tree pull the register mean
# early. Each gate's subtree delay is taken on the macro tree, and the taps once, on the tree
# without the gates.
proc gate_above {net} {
  global gate_cache
  if {![info exists gate_cache($net)]} {
    set gate ""
    set driver [driver_of $net]
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {$master eq "sg13g2_slgcp_1"} {
        set gate $driver
      } elseif {[string match sg13g2_buf_* $master]} {
        set gate [gate_above [[$driver findITerm A] getNet]]
      }
    }
    set gate_cache($net) $gate
  }
  return $gate_cache($net)
}

# {register mean, mean of the ungated registers, {gate {registers mean}}} at the slow corner
proc gated_landings {} {
  global gate_cache
  array unset gate_cache
  lassign [::clock_arrival::measure clk] name latencies means
  set ungated_total 0.0
  set ungated_count 0
  array set count {}
  array set total {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners slow] * 1e9}]
    set gate [gate_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq ""} {
      set ungated_total [expr {$ungated_total + $time}]
      incr ungated_count
      continue
    }
    incr count($gate)
    set total($gate) [expr {([info exists total($gate)] ? $total($gate) : 0.0) + $time}]
  }
  set landings {}
  foreach gate [by_name [array names count]] {
    dict set landings $gate [list $count($gate) [expr {$total($gate) / $count($gate)}]]
  }
  return [list [expr {[dict get $means slow] * 1e9}] [expr {$ungated_total / max(1, $ungated_count)}] $landings]
}

lassign [gated_landings] register_mean ungated_mean landings
set depths {}
dict for {gate landing} $landings {
  dict set depths $gate [expr {[lindex $landing 1] - [arrival [$gate getName]/CLK slow]}]
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
puts "macro tree removed: [remove_idle_buffers [[$block findBTerm clk] getNet]] buffers"
estimate
set table [tap_table]
foreach gate $gates {
  set depth [expr {[dict exists $depths $gate] ? [dict get $depths $gate] : 0.0}]
  set tap [nearest_tap $table [center $gate] [expr {$ungated_mean - $depth}]]
  if {$tap eq ""} {
    fail "no tap with a free load for [$gate getName]"
  }
  [$gate findITerm CLK] connect [[$tap findITerm X] getNet]
}
estimate

# gated subtrees off the mean
# Taps come in steps of about 0.24 ns. A gate whose registers land more than 0.1 ns from the register
# mean moves to the tap that arrives that much earlier or later, where one is at least 50 ps nearer
# the target than its own, within 600 um. An early gate with no such tap gets one sg13g2_buf_2 stage in
# front of its clock pin for each 0.1 ns, four at most, and a late one moves to a tap up to 0.45 ns
# early and takes stages for the rest. A tap takes at most one gate a round, since gates that move
# onto one tap together each add their wire to its load. Each round is timed on a new estimate.

# a chain of sg13g2_buf_2 stages between a clock gate and the net that clocks it
set gate_delays 0
proc delay_gate {gate input count} {
  global block
  for {set stage_count 0} {$stage_count < $count} {incr stage_count} {
    set name clkdelay_[incr ::gate_delays]_[$gate getName]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$gate findITerm CLK] disconnect
    [$stage findITerm A] connect $input
    [$stage findITerm X] connect $net
    [$gate findITerm CLK] connect $net
    lassign [$gate getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set input $net
  }
  return $count
}

proc retap_gates {rounds} {
  global block
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [gated_landings] mean ungated landings
    set table [tap_table]
    set times [dict create]
    foreach {tap time point} $table {
      dict set times $tap $time
    }
    set worst 0.0
    set plans {}
    dict for {gate landing} $landings {
      set offset [expr {[lindex $landing 1] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) <= 0.1} continue
      set input [[$gate findITerm CLK] getNet]
      lappend plans $gate $offset $input [driver_of $input] [arrival [$gate getName]/CLK slow]
    }
    set moved 0
    set delayed 0
    set used [dict create]
    foreach {gate offset input driver now} $plans {
      set target [expr {$now - $offset}]
      set point [center $gate]
      set skip [dict merge $used [dict create $driver 1]]
      set tap [nearest_tap $table $point $target $skip 600]
      set miss [expr {$tap eq "" ? 1e9 : [dict get $times $tap] + [wire_delay [distance [center $tap] $point]] - $target}]
      if {abs($miss) >= abs($offset) - 0.05 && $offset > 0} {
        set tap [nearest_tap $table $point [expr {$target - 0.2}] $skip 600]
        set miss [expr {$tap eq "" ? 1e9 : [dict get $times $tap] + [wire_delay [distance [center $tap] $point]] - $target}]
        if {$miss > -0.05 || $miss < -0.45} {
          set tap ""
        }
      }
      if {$tap ne "" && (abs($miss) < abs($offset) - 0.05 || $offset > 0)} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [[$tap findITerm X] getNet]
        dict set used $tap 1
        incr moved
        if {$miss < -0.05} {
          incr delayed [delay_gate $gate [[$tap findITerm X] getNet] [expr {min(4, round(-$miss / 0.1))}]]
        }
      } elseif {$offset < 0} {
        incr delayed [delay_gate $gate $input [expr {min(4, int(-$offset / 0.1))}]]
      }
    }
    puts [format "gate round %d: %d of %d gated subtrees more than 0.1 ns from the mean (worst %+.3f ns), %d moved, %d delayed" \
      $round [expr {[llength $plans] / 5}] [dict size $landings] $worst $moved $delayed]
    if {$moved + $delayed == 0} break
    remove_idle_buffers [[$block findBTerm clk] getNet]
    global_connect
    estimate
  }
}
retap_gates 4

# early subtrees
# The tree builder leaves whole subtrees up to 0.4 ns ahead of the rest (the northwest arm). A subtree
# of 8 registers or more whose latest register is still ahead of the mean, and whose mean is more than
# 120 ps ahead, gets one more buffer stage at its top, and the registers are measured again.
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
    foreach node [by_name [array names count]] {
      if {$count($node) < 8 || ![string match sg13g2_buf_* [[$node getMaster] getName]]} continue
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
    estimate
  }
}
balance_subtrees 5
retap_gates 3

# late subtrees
# The tree builder hangs some branches on a parent far across the die: in run 4 one level-3 buffer
# drove a 1.35 mm wire from the west arm to the east, and its 461 registers arrived up to 0.47 ns
# after the mean. The top of such a subtree (64 registers or more, all after the mean and their mean
# more than 120 ps after it) moves to a tree buffer within 400 um whose output arrives that much
# earlier than its current input; where there is none, its driver takes the largest buffer. A subtree
# below a clock gate stays there, since a tap of the register tree would bypass the gate, and moves
# with its gate instead.
proc advance_subtrees {rounds} {
  global block gate_cache
  for {set round 0} {$round < $rounds} {incr round} {
    array unset gate_cache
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
    foreach node [by_name [array names count]] {
      if {$count($node) < 64 || ![string match sg13g2_buf_* [[$node getMaster] getName]]} continue
      if {[gate_above [[$node findITerm A] getNet]] ne ""} continue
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
    estimate
  }
}
advance_subtrees 4
retap_gates 3

# clock pin slew
# A clock net whose register pins see more than 150 ps of slew at the slow corner gets the largest
# buffer as its driver. Legalization below makes room for the wider cells.
set sized 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.15} continue
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && [[$driver getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8}} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr sized
  }
}
puts "clock pin slew: $sized drivers to sg13g2_buf_16"
estimate

# slowest register clock pin on a net, at the slow corner
set tree_pin_slew 0.13
proc net_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# registers far from the mean
# Some registers hang alone on an upper net of the tree, or on a leaf that no correction above
# reached. Each register more than 0.2 ns from the mean moves to the buffer of its own tree (the
# ungated tree, or its gate's subtree) within 150 um whose output, with the wire, arrives nearest the
# mean, where that is at least 0.1 ns nearer than now. A buffer takes at most one register a round,
# since every load added to it delays its other loads and slows their slew. A reach of 300 um left
# leaf nets of 400 to 700 um and 438 clock pins over 0.150 ns on release 1.1's run 3, so a buffer
# whose pins are already over the tree's slew limit takes no register, and a move that takes the new
# net's pins over it is undone on the next estimate.
set refused_taps [dict create]
proc retap_registers {rounds} {
  global gate_cache tree_pin_slew refused_taps
  for {set round 0} {$round < $rounds} {incr round} {
    array unset gate_cache
    lassign [::clock_arrival::measure clk] name latencies means
    set mean [expr {[dict get $means slow] * 1e9}]
    set tables [dict create]
    set used [dict create]
    set outliers 0
    set moved 0
    set moves {}
    dict for {pin corners} $latencies {
      set offset [expr {[dict get $corners slow] * 1e9 - $mean}]
      if {abs($offset) <= 0.2} continue
      incr outliers
      set iterm [sta::sta_to_db_pin $pin]
      set gate [gate_above [$iterm getNet]]
      if {![dict exists $tables $gate]} {
        set root [expr {$gate eq "" ? [[[ord::get_db_block] findBTerm clk] getNet] : [[$gate findITerm GCLK] getNet]}]
        set table {}
        foreach buffer [clock_buffers $root] {
          if {[string match sram_clk* [$buffer getName]] || [string match clkdelay_* [$buffer getName]]} continue
          lappend table $buffer [arrival [$buffer getName]/X slow] [center $buffer]
        }
        dict set tables $gate $table
      }
      set point [center [$iterm getInst]]
      set best ""
      set best_miss [expr {abs($offset) - 0.1}]
      foreach {buffer time tap_point} [dict get $tables $gate] {
        set length [distance $tap_point $point]
        if {$length > 150 || [dict exists $used $buffer] || [dict exists $refused_taps [[$iterm getInst] getName],[$buffer getName]] || \
            [llength [[[$buffer findITerm X] getNet] getITerms]] > 8} continue
        set miss [expr {abs($time + [wire_delay $length] - $mean)}]
        if {$miss < $best_miss && ![detour $tap_point $point]} {
          set best $buffer
          set best_miss $miss
        }
      }
      if {$best eq "" || [net_pin_slew [[$best findITerm X] getNet]] > $tree_pin_slew} continue
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      dict set used $best 1
      lappend moves $iterm $old_net [[$iterm getInst] getName],[$best getName]
      incr moved
    }
    if {!$moved} {
      puts "register round $round: $outliers registers more than 0.2 ns from the mean, none moved"
      break
    }
    estimate
    set refused 0
    foreach {iterm old_net key} $moves {
      if {[net_pin_slew [$iterm getNet]] > $tree_pin_slew} {
        $iterm disconnect
        $iterm connect $old_net
        dict set refused_taps $key 1
        incr refused
      }
    }
    set moves {}
    puts "register round $round: $outliers registers more than 0.2 ns from the mean, $moved moved, $refused of them back for slew"
    if {$refused} {
      estimate
    }
    if {$moved == $refused} break
  }
}
retap_registers 3

# SRAM branch
# Each macro gets a buffer beside a tap that is no later than the target, near the macro and with no
# macro in the way. Near the macros the tree's levels lie 0.3 to 1 ns from the target, so the branch
# is then brought to an advance of 1.0 ns by a chain of delay stages in front of the buffer, and the
# last 60 ps by the buffer's size.
estimate
set register_mean [register_mean]
puts "register mean arrival [format %.3f $register_mean] ns at the slow corner"
set taps [tree_taps]
set sram_advance 1.0
set stage_delay 0.35

# A tap 400 um further away costs as much as one more delay stage of about 0.2 ns. The branch's long
# wire is counted as a register's is, since on the measured clock wire of release 1.2 branches up to
# 1 mm from their taps came out 0.25 ns later than their target.
proc branch_tap {point target {skip {}}} {
  global taps
  foreach around {0 1} {
    set best ""
    set best_cost 1e30
    foreach {tap time} $taps {
      if {[lsearch -exact $skip $tap] >= 0 || [string match sram_clk* [$tap getName]] || \
          [llength [[[$tap findITerm X] getNet] getITerms]] > 8} continue
      set tap_point [center $tap]
      set length [distance $tap_point $point]
      set time [expr {$time + [wire_delay $length]}]
      if {$time > $target + 0.05} continue
      if {!$around && [detour $tap_point $point]} continue
      set cost [expr {$length / 400.0 + max(0.0, $target - $time) / 0.2}]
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
estimate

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

# a branch still late with the largest buffer at its tap loses a delay stage, or moves to an earlier tap
proc earlier_branch {inst buffer clock_pins error} {
  global block taps
  set head $buffer
  set stages {}
  while {1} {
    set driver [driver_of [[$head findITerm A] getNet]]
    if {$driver eq "" || ![string match sram_clkdly_* [$driver getName]]} break
    set head $driver
    lappend stages $driver
  }
  if {[llength $stages]} {
    set first [lindex $stages end]
    set tap_net [[$first findITerm A] getNet]
    set next [expr {[llength $stages] > 1 ? [lindex $stages end-1] : $buffer}]
    set net [[$first findITerm X] getNet]
    [$next findITerm A] disconnect
    odb::dbInst_destroy $first
    odb::dbNet_destroy $net
    [$next findITerm A] connect $tap_net
    return "one delay stage less"
  }
  set tap [driver_of [[$buffer findITerm A] getNet]]
  set time [expr {[dict exists $taps $tap] ? [dict get $taps $tap] : [arrival [$tap getName]/X slow]}]
  set point [load_point [lindex $clock_pins 0]]
  set earlier [branch_tap $point [expr {$time + [wire_delay [distance [center $tap] $point]] + $error}] [list $tap]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$earlier findITerm X] getNet]
  lassign [$earlier getLocation] x y
  $buffer setLocation $x $y
  return "moved to tap [$earlier getName]"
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
      } elseif {$error < -0.08 && $size == [llength $sizes] - 1} {
        set action [earlier_branch $inst $buffer $clock_pins $error]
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
    estimate
    if {!$changed} break
  }
  fine_tune_srams
}

# One size step of the buffer at the tap moves a branch by up to 0.19 ns, so a branch can swing
# across the window. Such a branch takes the pair of sizes, at the tap and beside the macro, that
# brings it nearest the target, keeping 0.33 ns at the fast corner. A resized cell's nets lose their
# estimate, so each pair is timed on a new one. Sign-off holds macro clock pins to 150 ps at the
# typical corner as it does registers, so a macro clock pin is also kept under 0.13 ns at the slow
# corner: the small sizes beside the macro reached 0.32 ns, which the routed ECO's resizing had
# hidden until release 1.2.
proc sram_pin_slew {clock_pins} {
  set worst 0.0
  foreach iterm $clock_pins {
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc fine_tune_srams {} {
  global sram_buffers sram_advance register_mean tree_pin_slew
  set fast_mean [register_mean fast]
  foreach {inst buffer clock_pins} $sram_buffers {
    set pin [$inst getName]/[[[lindex $clock_pins 0] getMTerm] getName]
    if {abs($register_mean - [arrival $pin slow] - $sram_advance) <= 0.08 && [sram_pin_slew $clock_pins] <= $tree_pin_slew} continue
    set leaf [driver_of [[lindex $clock_pins 0] getNet]]
    set best {}
    set best_error 1e9
    foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      foreach leaf_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $leaf swapMaster [[ord::get_db] findMaster $leaf_size]
        estimate
        set error [expr {abs($register_mean - [arrival $pin slow] - $sram_advance)}]
        if {$fast_mean - [arrival $pin fast] < 0.33} {
          set error [expr {$error + 1.0}]
        }
        if {[sram_pin_slew $clock_pins] > $tree_pin_slew} {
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
  estimate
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
estimate
# The delay stages were placed on their gates, so legalization moves them a little.
retap_gates 2
retap_registers 2

# registers still early
# A register more than 0.2 ns ahead of the mean that no tap within 150 um could take (a few leaves of
# the tree builder near the root, up to 0.5 ns ahead) gets an sg13g2_buf_4 of its own group (at most
# eight pins of one net within 40 um), for each round that it is still early.
proc delay_early_registers {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure clk] name latencies means
    set mean [expr {[dict get $means slow] * 1e9}]
    set groups {}
    dict for {pin corners} $latencies {
      if {[dict get $corners slow] * 1e9 - $mean >= -0.2} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [[$iterm getNet] getName]
      lassign [[$iterm getInst] getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net group_x group_y group_pins
        if {$group_net eq $net && [llength $group_pins] < 8 && abs($x - $group_x) + abs($y - $group_y) <= [um 40]} {
          lset groups $index 3 [concat $group_pins [list $pin]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $net $x $y [list $pin]]
      }
    }
    if {![llength $groups]} break
    parasitics_for_insertion
    foreach group $groups {
      lassign $group name x y group_pins
      insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net $name] -load_pins $group_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkdelay_reg -net_name clknet_delay_reg
      [[sta::sta_to_db_pin [lindex $group_pins 0]] getNet] setSigType CLOCK
    }
    puts "early register round $round: [llength $groups] groups more than 0.2 ns ahead of the mean, each behind an sg13g2_buf_4"
    estimate
  }
}
delay_early_registers 3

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
estimate
set register_mean [register_mean]
balance_srams 4
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# The hold buffers and legalization after timing repair move registers off the mean again, so the
# retaps and the early registers are taken once more before the last edit.
retap_registers 2
delay_early_registers 2
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate

# register clock pin slew, the tree's last edit
# Register clock pins over 0.13 ns at the slow corner get a buffer of their own for each group of
# at most eight pins of one net within 40 um, at the group's middle. The routed ECO buffered 126 to
# 214 such pins after the tree had been balanced, and its buffers made the latest registers of
# release 1.1. SRAM clock pins keep their own branches. The buffers are legalized and the pins timed
# again, for up to three rounds.
proc slow_register_pins {} {
  global tree_pin_slew
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $tree_pin_slew} {
      lappend found $pin $slew
    }
  }
  return $found
}

proc repair_pin_slew {} {
  global tree_pin_slew
  for {set round 0} {$round < 3} {incr round} {
    set slow [slow_register_pins]
    if {![llength $slow]} break
    set groups {}
    set worst 0.0
    set resized {}
    set relocated {}
    set listed 0
    foreach {pin slew} $slow {
      set worst [expr {max($worst, $slew)}]
      set iterm [sta::sta_to_db_pin $pin]
      set net [[$iterm getNet] getName]
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [incr listed] <= 20} {
        puts [format "  %s %.3f ns, driver %s %s %.0f um away" [get_full_name $pin] $slew [$driver getName] \
          [[$driver getMaster] getName] [distance [center $driver] [center [$iterm getInst]]]]
      }
      if {$driver ne "" && [string match clkbuf_slew* [$driver getName]]} {
        if {[[$driver getMaster] getName] ne "sg13g2_buf_16"} {
          if {[lsearch -exact $resized $driver] < 0} {
            lappend resized $driver
          }
        } elseif {[distance [center $driver] [center [$iterm getInst]]] > 40 && [lsearch -exact $relocated $driver] < 0} {
          # legalization took the slew buffer away from its registers: it goes back to their middle
          lappend relocated $driver
        }
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net group_x group_y group_pins
        if {$group_net eq $net && [llength $group_pins] < 8 && abs($x - $group_x) + abs($y - $group_y) <= [um 40]} {
          lset groups $index 3 [concat $group_pins [list $pin]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $net $x $y [list $pin]]
      }
    }
    parasitics_for_insertion
    foreach group $groups {
      lassign $group name x y group_pins
      set px 0.0
      set py 0.0
      foreach pin $group_pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] ix iy
        set px [expr {$px + $ix / [llength $group_pins]}]
        set py [expr {$py + $iy / [llength $group_pins]}]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net $name] -load_pins $group_pins \
        -location [list [ord::dbu_to_microns [expr {round($px)}]] [ord::dbu_to_microns [expr {round($py)}]]] \
        -buffer_name clkbuf_slew -net_name clknet_slew
      [[sta::sta_to_db_pin [lindex $group_pins 0]] getNet] setSigType CLOCK
    }
    # sizes change after the insertions, since a cell swapped in the database between two of them
    # leaves the resizer's parasitics inconsistent (EST-0104)
    foreach driver $resized {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    }
    foreach driver $relocated {
      set px 0.0
      set py 0.0
      set loads {}
      foreach load [[[$driver findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      foreach load $loads {
        lassign [[$load getInst] getLocation] ix iy
        set px [expr {$px + $ix / [llength $loads]}]
        set py [expr {$py + $iy / [llength $loads]}]
      }
      $driver setLocation [expr {round($px)}] [expr {round($py)}]
    }
    puts [format "clock pin slew round %d: %d register clock pins over %.2f ns (worst %.3f ns), %d groups buffered, %d slew buffers to sg13g2_buf_16, %d moved back to their registers" \
      $round [expr {[llength $slow] / 2}] $tree_pin_slew $worst [llength $groups] [llength $resized] [llength $relocated]]
    legalize
    estimate
  }
}
repair_pin_slew
set slow [slow_register_pins]
puts "register clock pins over $tree_pin_slew ns at the slow corner on the placement estimate: [expr {[llength $slow] / 2}]"

# the tree on its own global route
# On release 1.2's build 1 the tree met the budget on the placement estimate (skew 0.484 and 0.274
# ns) and missed it routed (0.907 and 0.376 ns, two SRAM branches out of their window). Five upper
# clock nets were routed round the macro rows at 1.5 to 2.4 times their estimated length, and the
# clock nets that this stage routes alone at its end already had those lengths (1,138 against
# 1,126 um routed for clknet_4_3_0_clk_regs). Timed on those global routes, the tree gave skew
# 0.682 and 0.266 ns, and each register's move from the placement estimate to the global route
# correlated at 0.67 with its move to the final database (runs/rel12_build.rst). So the clock nets
# are routed here first, the tree is timed on its global routes, and the corrections above run
# again on that estimate, each edit routed incrementally before the next measurement. The tree's
# non-default rules (double spacing) go first: with them the router ran 150 congestion iterations,
# dropping one rule at a time, and still had overflow. The router routes only the nets named to it
# for the rest of a session, so the signal nets wait for the next stage.
proc clock_nets {} {
  return [concat [tree_nets clk] [tree_nets ring_clk]]
}
foreach net [$block getNets] {
  $net setNonDefaultRule NULL
}
foreach net [clock_nets] {
  $net setSigType CLOCK
  grt::add_net_to_route $net
}
# the global route's reserves
foreach {layer adjustment} {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion -verbose
set clock_estimate groute
clock_via_resistance
estimate_parasitics -global_routing

# register skew, the SRAM advance and the gated subtrees' landings at both corners
proc tree_figures {label} {
  global sram_buffers out
  lassign [::clock_arrival::measure clk] name latencies means
  set lines {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set mean [expr {[dict get $means $corner] * 1e9}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    lappend lines [format "%s clk %s: mean %.3f earliest %.3f latest %.3f skew %.3f ns" $label $corner \
      $mean $earliest $latest [expr {$latest - $earliest}]]
    set advances {}
    foreach {inst buffer clock_pins} $sram_buffers {
      set pin [$inst getName]/[[[lindex $clock_pins 0] getMTerm] getName]
      lappend advances [expr {$mean - [arrival $pin $corner]}]
    }
    lappend lines [format "%s clk %s: SRAM advance %.3f to %.3f ns" $label $corner \
      [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
  }
  lassign [gated_landings] mean ungated landings
  set worst 0.0
  set worst_gate ""
  dict for {gate landing} $landings {
    set offset [expr {[lindex $landing 1] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_gate [$gate getName]
    }
  }
  lappend lines [format "%s clk slow: worst gated subtree %+.3f ns from the mean (%s)" $label $worst $worst_gate]
  set file [open $out/tree_groute.txt a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}
file delete $out/tree_groute.txt
tree_figures "global route, before"

global_route -start_incremental
advance_subtrees 3
balance_subtrees 3
retap_gates 3
retap_registers 2
delay_early_registers 2
set register_mean [register_mean]
set taps [tree_taps]
balance_srams 6
legalize
estimate
repair_pin_slew
global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
tree_figures "global route, after"
set slow [slow_register_pins]
puts "register clock pins over $tree_pin_slew ns at the slow corner on the global route: [expr {[llength $slow] / 2}]"

# The incremental routes include the few signal nets whose cells legalization moved. Only the clock
# nets' routes are kept for the next stage, which routes the signal nets round them, and every clock
# net of two pins or more must have one.
write_global_route_segments $out/all_routes.segs
set kept [dict create]
foreach net [clock_nets] {
  dict set kept [$net getName] 1
}
set file [open $out/clock_routes.segs w]
set keep 0
set found [dict create]
foreach line [split [read [open $out/all_routes.segs]] \n] {
  if {$line eq ""} continue
  if {[llength $line] == 1 && $line ni {( )}} {
    # the line is the name as written, escapes included
    set name [string trim $line]
    set keep [dict exists $kept $name]
    if {$keep} {
      dict set found $name 1
    }
  }
  if {$keep} {
    puts $file $line
  }
}
close $file
file delete $out/all_routes.segs
set unrouted {}
foreach net [clock_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![dict exists $found [$net getName]]} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] clock nets without a global route: [lrange $unrouted 0 9]"
}
puts "clock routes: [dict size $found] clock nets written"
set clock_estimate placement
estimate_parasitics -placement

global_connect
tee -file $out/check_placement.txt {check_placement -verbose}
estimate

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
