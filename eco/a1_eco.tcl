source flow/common.tcl
read_views

# A1_STAGE names the output folder under the build, A1_INPUT the A0 database. A1_ROUTE 0 maps and
# rewires an unrouted database only, for a trial on the placement.
set stage [expr {[info exists ::env(A1_STAGE)] ? $::env(A1_STAGE) : "a1/final"}]
set input [expr {[info exists ::env(A1_INPUT)] ? $::env(A1_INPUT) : "$build/final/$design_name.odb"}]
set route [expr {[info exists ::env(A1_ROUTE)] ? $::env(A1_ROUTE) : 1}]
set out $build/$stage
file mkdir $out
read_db $input
set block [ord::get_db_block]
source flow/rc.tcl
set report [open $out/a1_eco.rpt w]

proc say {line} {
  global report
  puts $line
  puts $report $line
  flush $report
}

proc stop {message} {
  say "FAIL: $message"
  exit 1
}

say "input $input"
if {$route && ![design_is_routed]} {
  stop "$input is not routed"
}

# registers by RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
    dict set registers [regsub {\$.*$} [string map {\\ ""} $name] ""] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    stop "no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the driving gate of a net, looking through the buffers that timing repair inserted
proc logic_driver {net} {
  set iterm [driver $net]
  while {$iterm ne "" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set iterm [driver [pin_net [$iterm getInst] A]]
  }
  return $iterm
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  return [clock_root [pin_net $inst $input]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# free spares
# A spare gate is free while each of its inputs is on its own tie net (scan pins aside) and its
# outputs load nothing but the scan chain.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match sg13g2_tie* $master]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE} && [$net getName] ni [list ${name}_low ${name}_high]} {
      set used 1
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
          set used 1
        }
      }
    }
  }
  if {$used} {
    continue
  }
  set clock ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [clock_root [pin_net $inst CLK]]
  }
  dict lappend free "$master $clock" $inst
}

# the mean position of registers, or a point given as {x y} in database units
proc centroid {anchors} {
  set xs 0
  set ys 0
  foreach anchor $anchors {
    if {[llength $anchor] == 2} {
      lassign $anchor x y
    } else {
      lassign [center [register $anchor]] x y
    }
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $anchors]}] [expr {$ys / [llength $anchors]}]]
}

proc take_spare {master clock anchors} {
  global free
  lassign [centroid $anchors] x y
  set key "$master $clock"
  set best ""
  set best_distance 0
  if {[dict exists $free $key]} {
    foreach inst [dict get $free $key] {
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    stop "no free $master on '$clock'"
  }
  dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $best]
  return [list $best [expr {$best_distance / 1000.0}]]
}

# every net whose terminals change, for rerouting
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# input pins that the changes moved onto another net
set change_loads {}

proc reconnect {iterm net} {
  global change_loads
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  lappend change_loads $iterm
}

# outputs of the spares taken, made into nets when first read
set outputs [dict create]

proc output_net {label} {
  global block outputs
  if {![dict exists $outputs $label]} {
    stop "net $label is read but nothing drives it"
  }
  set iterm [dict get $outputs $label]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block a1_$label]
    $iterm connect $net
    touch $net
  }
  return $net
}

# sources: q:REG, d:REG and reset:REG are a register's output, present D net and reset net; a name
# from found is a net located by structure; any other word is the output of a spare of the change
proc source_net {source} {
  global found d_nets
  switch -glob $source {
    q:* { return [pin_net [register [string range $source 2 end]] Q] }
    d:* { return [dict get $d_nets $source] }
    reset:* { return [pin_net [register [string range $source 6 end]] RESET_B] }
  }
  if {[dict exists $found $source]} {
    return [dict get $found $source]
  }
  return [output_net $source]
}

# Fanout as sign-off counts it: Liberty's limit of 8, antenna diodes aside. A net that a change loads
# beyond it hands the change's loads, and as many of its other loads nearest to them as it must, to
# a spare buffer beside them. On run 5, four driver pins reached 9 or 10 without this.
set fanout_limit 8
set fanout_buffers 0

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [master_of $iterm] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc repair_fanout {title} {
  global touched fanout_limit change_loads fanout_buffers block
  say "\n$title: fanout"
  set repaired 0
  foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set loads [net_loads $net]
    set excess [expr {[llength $loads] - $fanout_limit}]
    if {$excess <= 0} continue
    # the buffer takes one load more than the excess, since its own input joins the net
    set mine {}
    set others {}
    foreach load $loads {
      if {[lsearch -exact $change_loads $load] >= 0} {
        lappend mine $load
      }
    }
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $loads $iterm] >= 0 && [lsearch -exact $mine $iterm] < 0} {
        lappend others $iterm
      }
    }
    if {$mine eq ""} {
      stop "$name has $excess loads over the limit and none from a change"
    }
    set moving [lrange $mine 0 $excess]
    lassign [centroid [lmap load $moving {center [$load getInst]}]] x y
    set distances {}
    foreach load $others {
      lassign [center [$load getInst]] lx ly
      lappend distances [list [expr {abs($lx - $x) + abs($ly - $y)}] $load]
    }
    foreach pair [lsort -integer -index 0 $distances] {
      if {[llength $moving] > $excess} break
      lappend moving [lindex $pair 1]
    }
    if {[llength $moving] <= $excess} {
      stop "$name has $excess loads over the limit and too few to move"
    }
    lassign [take_spare sg13g2_buf_1 "" [list [centroid [lmap load $moving {center [$load getInst]}]]]] buffer distance
    set output [odb::dbNet_create $block a1_fanout_$fanout_buffers]
    touch $output
    reconnect [$buffer findITerm A] $net
    [$buffer findITerm X] connect $output
    foreach load $moving {
      reconnect $load $output
    }
    incr fanout_buffers
    incr repaired
    lassign [$buffer getLocation] bx by
    say [format "  %s: %d loads, over by %d; spare %s at %.2f %.2f takes %d of them" $name [llength $loads] \
      $excess [$buffer getName] [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [llength $moving]]
  }
  say "  nets over the fanout limit given a spare buffer: $repaired"
  set cells [expr {$::change_cells + $repaired}]
  say "  spare cells of the change with its fanout buffers: $cells (limit 30)"
  if {$cells > 30} {
    stop "$title uses $cells spare cells"
  }
}

# map one change onto spares
# An entry is master, output label, registers that place it, input pins and their sources, the
# register whose D pin takes the output, and the clock of a flop. A flop gives its Q as the label
# and Q_N as label_n. Inputs left out of the list stay on the spare's own tie net. D nets are read
# before any register is rewired, and all spares are taken before any is connected, so a flop can
# feed itself.
proc map_change {title entries} {
  global d_nets outputs block
  foreach entry $entries {
    foreach {pin source} [lindex $entry 3] {
      if {[string match d:* $source] && ![dict exists $d_nets $source]} {
        dict set d_nets $source [pin_net [register [string range $source 2 end]] D]
      }
    }
  }

  set taken {}
  foreach entry $entries {
    lassign $entry master label anchors connections sink clock
    lassign [take_spare sg13g2_$master $clock $anchors] inst distance
    lappend taken [list $inst $distance]
    if {[string match sdf* $master]} {
      dict set outputs $label [$inst findITerm Q]
      dict set outputs ${label}_n [$inst findITerm Q_N]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set outputs $label $iterm
        }
      }
    }
  }

  say "\n$title"
  say [format "  %-9s %-20s %-30s %-18s %s" cell output spare "location (um)" "distance (um)"]
  set cells 0
  foreach entry $entries spare $taken {
    lassign $entry master label anchors connections sink clock
    lassign $spare inst distance
    set name [$inst getName]
    foreach {pin source} $connections {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      if {$tie eq "NULL" || [$tie getName] ni [list ${name}_low ${name}_high]} {
        stop "$name/$pin is not on its own tie net"
      }
      reconnect $iterm [source_net $source]
    }
    if {$sink ne ""} {
      reconnect [[register $sink] findITerm D] [output_net $label]
    }
    incr cells
    lassign [$inst getLocation] x y
    set where [format "%.2f %.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {$clock ne ""} {
      append name " ($clock)"
    }
    say [format "  %-9s %-20s %-30s %-18s %.1f" [regsub {_1$} $master ""] $label $name $where $distance]
  }
  say "  spare cells used: $cells (limit 30)"
  if {$cells > 30} {
    stop "$title uses $cells spare cells"
  }
  set ::change_cells $cells
}

set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set started [clock seconds]
if {$route} {
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

set d_nets [dict create]
set found [dict create]

# change 1: a temporally concealed side takes bS 2 at least
# Class code 2 is temporal. Where the edge is enabled and a side is temporal, bit 1 of bS becomes
# the inverse of bit 2, and bit 0 is cleared unless bit 1 was already set. This gives 2 in place of
# 0 or 1 and leaves 2, 3 and 4 as they are.
set strength u_filter_sequencer.u_edge_strength
set p_class [list $strength.flag_p_class\[0\] $strength.flag_p_class\[1\]]
set q_class [list $strength.flag_q_class\[0\] $strength.flag_q_class\[1\]]
set change1 [list \
  [list inv_1 p_class1_n $p_class [list A q:$strength.flag_p_class\[1\]] "" ""] \
  [list nor2_1 p_temporal $p_class [list A q:$strength.flag_p_class\[0\] B p_class1_n] "" ""] \
  [list inv_1 q_class1_n $q_class [list A q:$strength.flag_q_class\[1\]] "" ""] \
  [list nor2_1 q_temporal $q_class [list A q:$strength.flag_q_class\[0\] B q_class1_n] "" ""] \
  [list nor2_1 neither [concat $p_class $q_class] [list A p_temporal B q_temporal] "" ""] \
]

# The class flags are placed by their own inputs, far from the strength registers (1.4 mm on
# run 3), so the decoded class is repeated at least every 200 um, the last repeater being the
# inverter that the nand2 needs. Unbuffered, the net had a slew of 4.2 ns, repeaters 460 um apart
# broke the antenna ratio of a buffer input on Metal4, and flag_enable carried to the flags broke
# it on the o21ai.
set strength_bits {}
foreach side {low high} {
  lappend strength_bits $strength.bs_$side\[0\] $strength.bs_$side\[1\]
}
lassign [centroid [concat $p_class $q_class]] from_x from_y
lassign [centroid $strength_bits] to_x to_y
set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set repeaters [expr {max(1, int(ceil(double($span) / [um 200.0])) - 1)}]
say "the class decode spans [expr {$span / 1000}] um with $repeaters repeaters"
set class neither
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$from_x + ($to_x - $from_x) * $index / ($repeaters + 1)}]
  set y [expr {$from_y + ($to_y - $from_y) * $index / ($repeaters + 1)}]
  set master [expr {$index == $repeaters ? "inv_1" : "buf_1"}]
  lappend change1 [list $master class_$index [list [list $x $y]] [list A $class] "" ""]
  set class class_$index
}
lappend change1 [list nand2_1 temporal_n $strength_bits [list A $class B q:$strength.flag_enable] "" ""]
set temporal temporal_n

foreach side {low high} {
  set bits [list $strength.bs_$side\[0\] $strength.bs_$side\[1\]]
  lappend change1 \
    [list inv_1 strong_${side}_n $bits [list A d:$strength.bs_$side\[2\]] "" ""] \
    [list mux2_1 bs_${side}_1 $bits [list A0 strong_${side}_n A1 d:$strength.bs_$side\[1\] S $temporal] $strength.bs_$side\[1\] ""] \
    [list nor2_1 raise_$side $bits [list A $temporal B d:$strength.bs_$side\[1\]] "" ""] \
    [list mux2_1 bs_${side}_0 $bits [list A0 d:$strength.bs_$side\[0\] S raise_$side] $strength.bs_$side\[0\] ""]
}
map_change "change 1 (bS of temporally concealed edges)" $change1
repair_fanout "change 1"

# crossing nets found by structure
# The A0 netlist has no RTL name for the status transfer start, the ring-side take and the
# STATUS hold term, so each is taken from the gates that load bit 0 of the same registers.
proc same_signal {net other} {
  return [expr {[logic_driver $net] eq [logic_driver $other]}]
}

set transfer0 [pin_net [register u_ring_registers.transfer_events\[0\]] Q]
set transfer_mux [logic_driver [pin_net [register u_ring_registers.transfer_events\[0\]] D]]
if {$transfer_mux eq "" || ![string match sg13g2_mux2* [master_of $transfer_mux]] ||
    ![same_signal [pin_net [$transfer_mux getInst] A1] [pin_net [register u_ring_registers.u_core_status.pending\[0\]] Q]] ||
    ![same_signal [pin_net [$transfer_mux getInst] A0] $transfer0]} {
  stop "transfer_events\[0\] is not loaded by a mux2 of pending\[0\] and itself"
}
dict set found transfer_start [pin_net [$transfer_mux getInst] S]

# status[0] is loaded as !a22oi(status[0] & hold, transfer_events[0] & take)
set status0 [register u_ring_registers.status\[0\]]
set hold_inverter [logic_driver [pin_net $status0 D]]
if {$hold_inverter eq "" || ![string match sg13g2_inv* [master_of $hold_inverter]]} {
  stop "status\[0\] D is not an inverter output"
}
set hold_gate [logic_driver [pin_net [$hold_inverter getInst] A]]
if {$hold_gate eq "" || ![string match sg13g2_a22oi* [master_of $hold_gate]]} {
  stop "status\[0\] is not loaded through an a22oi"
}
foreach {pin pair} {A1 A2 A2 A1 B1 B2 B2 B1} {
  set net [pin_net [$hold_gate getInst] $pin]
  if {[same_signal $net [pin_net $status0 Q]]} {
    dict set found status_hold [pin_net [$hold_gate getInst] $pair]
  } elseif {[same_signal $net $transfer0]} {
    dict set found status_take [pin_net [$hold_gate getInst] $pair]
  }
}
if {![dict exists $found status_hold] || ![dict exists $found status_take]} {
  stop "no hold and take terms beside status\[0\]"
}

# the take must be the and3 of request_seen and core_active
set take_gate [logic_driver [dict get $found status_take]]
set inputs {}
if {$take_gate ne "" && [string match sg13g2_and3* [master_of $take_gate]]} {
  foreach pin {A B C} {
    lappend inputs [logic_driver [pin_net [$take_gate getInst] $pin]]
  }
}
foreach name {u_ring_registers.u_status_handshake.request_seen u_ring_registers.core_active} {
  if {[logic_driver [pin_net [register $name] Q]] ni $inputs} {
    stop "the status take is not an and3 with $name"
  }
}
say "\nfound nets: transfer_start [[dict get $found transfer_start] getName],\
status_take [[dict get $found status_take] getName], status_hold [[dict get $found status_hold] getName]"

# change 2: row_concealed, STATUS bit 5
# The row ends when next_y[0] changes, and ev_picture_done masks its return to 0 at picture
# done. The core status, the crossing register and the ring-side status bit follow bit 0 of each.
set row {u_loss_tracker.next_y[0] u_loss_tracker.start_pending}
set pending {u_ring_registers.u_core_status.pending[0] u_ring_registers.transfer_events[0]}
set ring {u_ring_registers.status[0]}
set read {u_ring_node.read_value[5]}
set change2 [list \
  [list sdfrbp_1 row_parity $row {D q:u_loss_tracker.next_y[0] RESET_B reset:u_loss_tracker.next_y[0]} "" clk] \
  [list xor2_1 row_end $row {A q:u_loss_tracker.next_y[0] B row_parity} "" ""] \
  [list inv_1 start_lost_n $row {A q:u_loss_tracker.start_lost} "" ""] \
  [list nand2_1 received_n $row {A q:u_loss_tracker.start_pending B start_lost_n} "" ""] \
  [list o21ai_1 row_received_next $row {A1 row_received_n A2 row_end B1 received_n} "" ""] \
  [list sdfrbp_1 row_received $row {D row_received_next RESET_B reset:u_loss_tracker.next_y[0]} "" clk] \
  [list nor2_1 row_open $row {A row_received B q:ev_picture_done} "" ""] \
  [list nand2_1 row_event_n $row {A row_end B row_open} "" ""] \
  [list o21ai_1 pending_row_next $pending {A1 pending_row_n A2 transfer_start B1 row_event_n} "" ""] \
  [list sdfrbp_1 pending_row $pending {D pending_row_next RESET_B reset:u_ring_registers.u_core_status.pending[0]} "" clk] \
  [list mux2_1 transfer_row_next $pending {A0 transfer_row A1 pending_row S transfer_start} "" ""] \
  [list sdfrbp_1 transfer_row $pending {D transfer_row_next} "" clk] \
  [list nand2_1 take_row_n $ring {A status_take B transfer_row} "" ""] \
  [list nand2_1 hold_row_n $ring {A status_row B status_hold} "" ""] \
  [list nand2_1 status_row_next $ring {A take_row_n B hold_row_n} "" ""] \
  [list sdfrbp_1 status_row $ring {D status_row_next RESET_B reset:u_ring_registers.status[0]} "" ring_clk] \
  [list inv_1 read_bit_n $read {A d:u_ring_node.read_value[5]} "" ""] \
  [list o21ai_1 read_bit $read {A1 status_hold A2 status_row_n B1 read_bit_n} u_ring_node.read_value\[5\] ""] \
]
map_change "change 2 (STATUS bit 5, row_concealed)" $change2
repair_fanout "change 2"

# no cell added, removed, moved or resized
proc compare_cells {when} {
  global block before
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      say "added: $name"
      incr changed
    } elseif {[dict get $before $name] ne [cell_state $inst]} {
      say "moved or resized: $name"
      incr changed
    }
  }
  set count [llength [$block getInsts]]
  say "instances $when: [dict size $before] before, $count after, $changed added, moved or resized"
  if {$changed || $count != [dict size $before]} {
    stop "the cells changed"
  }
}
say ""
compare_cells "after rewiring"

# every new spare output has a load
dict for {label iterm} $outputs {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    stop "no load on $label ([$net getName])"
  }
}

say "\ntouched nets: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  say "  $name"
}

if {$route} {
  # reroute only the touched nets
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  say "\nwires destroyed on $destroyed nets"
  global_route -end_incremental -allow_congestion
  set route_options [list -output_drc $out/drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
  detailed_route {*}$route_options

  # antenna repair without diodes
  # A diode would be a new cell, and repair_antennas inserts jumpers only while no net has detailed
  # routes. A net that breaks a ratio is routed again with Metal2 closed to the global router, so
  # its vertical runs go to Metal4 and each gate is reached by a via stack at its pin. A net still
  # over after that is routed once more with Metal3 closed as well, since on release 1.2's first
  # build the change 1 net a1_class_2 then reached 229 on a horizontal Metal3 run (limit 200). The
  # nets come from the checker's own report, since the router may also have moved a net that the
  # change did not touch.
  foreach closed {{Metal2} {Metal2 Metal3}} {
    if {![check_antennas]} break
    tee -quiet -variable antenna_report {check_antennas -verbose}
    set repaired {}
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)$} $antenna_report] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [lsearch -exact $repaired $name] < 0} {
        odb::dbWire_destroy [$net getWire]
        lappend repaired $name
      }
    }
    if {![llength $repaired]} break
    say "routed again with [join $closed { and }] closed: [join $repaired {, }]"
    foreach layer $closed {
      set_global_routing_layer_adjustment $layer 1.0
    }
    global_route -allow_congestion
    foreach layer $closed {
      set_global_routing_layer_adjustment $layer [dict get $layer_adjustment $layer]
    }
    detailed_route {*}$route_options
  }
  say [format "routing time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
  compare_cells "after routing"

  # A diode would be a new cell, so any antenna violation left fails the change.
  set problems {}
  set antennas [check_antennas]
  tee -file $out/antenna.txt {check_antennas -verbose}
  say "antenna violations: $antennas"
  if {$antennas} {
    lappend problems "$antennas antenna violations"
  }
  if {![file exists $out/drc.rpt]} {
    stop "the router wrote no report"
  }
  set handle [open $out/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  say "router violations: $markers"
  if {$markers} {
    lappend problems "$markers routing violations in $out/drc.rpt"
  }
  if {![design_is_routed]} {
    lappend problems "nets left unrouted"
  }
}

write_db $out/$design_name.odb
write_verilog $out/$design_name.v
if {!$route} {
  say "\nnot routed: $out/$design_name.odb is a trial of the mapping"
  close $report
  exit 0
}
write_def $out/$design_name.def
if {[llength $problems]} {
  stop [join $problems ", "]
}

# routed timing at both corners
source flow/parasitics.tcl
extract_corners $stage
read_constraints_routed $stage

# instance names hold escaped brackets, which a get_pins pattern does not match, so they
# become wildcards
proc sta_pin {inst pin} {
  set pins [get_pins -quiet [string map {"\\\[" * "\\\]" *} [$inst getName]]/$pin]
  if {[llength $pins] != 1} {
    stop "no single timing pin for [$inst getName]/$pin"
  }
  return [lindex $pins 0]
}

set change1_pins {}
foreach side {low high} {
  foreach bit {0 1 2} {
    lappend change1_pins [sta_pin [register $strength.bs_$side\[$bit\]] D]
  }
}
set change2_pins [list [sta_pin [register u_ring_node.read_value\[5\]] D]]
foreach entry $change2 {
  if {[string match sdf* [lindex $entry 0]]} {
    lappend change2_pins [sta_pin [[dict get $outputs [lindex $entry 1]] getInst] D]
  }
}
file delete $out/timing.txt
foreach command [list \
  {report_worst_slack -max -digits 3} \
  {report_worst_slack -min -digits 3} \
  {report_tns -max -digits 3} \
  [list report_checks -path_delay max -corner slow -to $change1_pins -group_path_count 6 -format end] \
  [list report_checks -path_delay max -corner slow -to $change1_pins -fields {slew cap fanout} -digits 3] \
  [list report_checks -path_delay min -corner fast -to $change1_pins -group_path_count 6 -format end] \
  [list report_checks -path_delay max -corner slow -to $change2_pins -group_path_count 6 -format end] \
  [list report_checks -path_delay min -corner fast -to $change2_pins -group_path_count 6 -format end] \
] {
  tee -file $out/timing.txt -append $command
}
set path [lindex [find_timing_paths -path_delay max -corner slow -to $change1_pins] 0]
say [format "change 1 setup slack, slow corner, routed: %.3f ns at %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
close $report
