set_thread_count 1
set build build
set out_dir $build/a1

# placed A0 database
# The placement run writes build/place only when its log ends in exit 0. Until then the trial
# placement is used, whose strength stage reads p_class and q_class and has no flag registers.
set input $build/trial/place/conceal_deblock.odb
set place_log $build/me/place_t1.log
if {[file exists $place_log]} {
  set handle [open $place_log]
  set log_text [read $handle]
  close $handle
  if {[regexp {exit 0\s*$} $log_text]} {
    set input $build/place/conceal_deblock.odb
  }
}
read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $out_dir
set report [open $out_dir/a1_dry_run.rpt w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc fail {message} {
  say "FAIL: $message"
  exit 1
}

say "input $input"

# registers by RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  dict set registers [regsub {\$.*$} [string map {\\ ""} $name] ""] $inst
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    fail "no register $name"
  }
  return [dict get $registers $name]
}

proc has_register {name} {
  global registers
  return [dict exists $registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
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

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    return ""
  }
  return [clock_root [pin_net [$iterm getInst] A]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# instances before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# free spares
# A spare is free while every input is on its own group's tie nets and its output drives nothing
# beyond the scan chain.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match *tie* $master]} {
    continue
  }
  set clock ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [clock_root [pin_net $inst CLK]]
  }
  dict lappend free "$master $clock" $inst
}

proc take_spare {master clock anchors} {
  global free
  set xs 0
  set ys 0
  foreach name $anchors {
    lassign [center [register $name]] x y
    incr xs $x
    incr ys $y
  }
  set x [expr {$xs / [llength $anchors]}]
  set y [expr {$ys / [llength $anchors]}]
  set best ""
  set best_distance 0
  foreach inst [dict get $free "$master $clock"] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free $master on '$clock'"
  }
  dict set free "$master $clock" [lsearch -all -inline -not -exact [dict get $free "$master $clock"] $best]
  return [list $best [expr {$best_distance / 1000.0}]]
}

# source nets
# q:REG and d:REG are a register's output and its present D net, reset:REG its reset net,
# low and high the spare group's own ties, any other word a net of the change.
proc source_net {source group} {
  global block nets
  switch -glob $source {
    q:* { return [pin_net [register [string range $source 2 end]] Q] }
    d:* { return [pin_net [register [string range $source 2 end]] D] }
    reset:* { return [pin_net [register [string range $source 6 end]] RESET_B] }
    low { return [$block findNet ${group}_low] }
    high { return [$block findNet ${group}_high] }
  }
  if {![dict exists $nets $source]} {
    fail "net $source is used before it is made"
  }
  return [dict get $nets $source]
}

proc output_net {inst pin label} {
  global block nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block a1_$label]
    $iterm connect $net
  }
  dict set nets $label $net
}

# map one change onto spares
# Each entry is master, output label, registers served, input connections, the register whose D
# pin takes the output, and the clock of a flop. Flops give Q and Q_N as label and label_n. Spares
# and their output nets are taken first and connected after, so feedback through a flop is fine.
proc map_change {title entries} {
  global nets
  set d_nets [dict create]
  foreach entry $entries {
    foreach {pin source} [lindex $entry 3] {
      if {[string match d:* $source]} {
        dict set d_nets $source [source_net $source ""]
      }
    }
  }

  set taken {}
  set gates 0
  set flops 0
  foreach entry $entries {
    lassign $entry master label anchors connections sink clock
    lassign [take_spare sg13g2_$master $clock $anchors] inst distance
    lappend taken [list $inst $distance]
    if {$master eq "sdfrbp_1"} {
      incr flops
      output_net $inst Q $label
      output_net $inst Q_N ${label}_n
    } else {
      incr gates
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          output_net $inst [$mterm getName] $label
        }
      }
    }
  }

  say "\n$title"
  say [format "  %-9s %-18s %-34s %-18s %s" master label instance "location (um)" "distance (um)"]
  foreach entry $entries spare $taken {
    lassign $entry master label anchors connections sink clock
    lassign $spare inst distance
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> group
    foreach {pin source} $connections {
      if {[dict exists $d_nets $source]} {
        set net [dict get $d_nets $source]
      } else {
        set net [source_net $source $group]
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    if {$sink ne ""} {
      set iterm [[register $sink] findITerm D]
      $iterm disconnect
      $iterm connect [dict get $nets $label]
    }
    lassign [$inst getLocation] x y
    set where [format "%.2f %.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set name [$inst getName]
    if {$clock ne ""} {
      append name " ($clock)"
    }
    say [format "  %-9s %-18s %-34s %-18s %.1f" [regsub {_1$} $master ""] $label $name $where $distance]
  }
  set verdict [expr {$gates <= 30 ? "within 30" : "OVER 30"}]
  say "  gates $gates, spare flops $flops, $verdict"
  return [expr {$gates <= 30}]
}

set nets [dict create]

# change 1: a temporal side takes bS 2 at least
# Class code 2 is temporal. Where neither side is intra and the edge is enabled, bS below 2 is
# raised to 2 by forcing bit 1 high and bit 0 low. Bit 2 is left as it is.
set strength u_filter_sequencer.u_edge_strength
if {[has_register $strength.flag_p_class\[0\]]} {
  set p_class $strength.flag_p_class
  set q_class $strength.flag_q_class
  set enable $strength.flag_enable
} else {
  set p_class $strength.p_class
  set q_class $strength.q_class
  set enable $strength.enable
}
set change1 {}
set all_bs {}
foreach side {low high} {
  foreach bit {0 1} {
    lappend all_bs $strength.bs_$side\[$bit\]
  }
}
lappend change1 \
  [list mux2_1 p_temporal $all_bs [list A0 q:$p_class\[1\] A1 low S q:$p_class\[0\]] "" ""] \
  [list mux2_1 q_temporal $all_bs [list A0 q:$q_class\[1\] A1 low S q:$q_class\[0\]] "" ""] \
  [list o21ai_1 temporal_n $all_bs [list A1 p_temporal A2 q_temporal B1 q:$enable] "" ""] \
  [list inv_1 temporal $all_bs [list A temporal_n] "" ""]
foreach side {low high} {
  set bit2 $strength.bs_$side\[2\]
  if {![has_register $bit2]} {
    set bit2 $strength.bs_[expr {$side eq "low" ? "high" : "low"}]\[2\]
  }
  set bits [list $strength.bs_$side\[0\] $strength.bs_$side\[1\]]
  lappend change1 \
    [list nor2_1 below_two_$side $bits [list A d:$strength.bs_$side\[1\] B d:$bit2] "" ""] \
    [list nand2_1 keep_$side $bits [list A temporal B below_two_$side] "" ""] \
    [list mux2_1 bs_${side}_1 $bits [list A0 high A1 d:$strength.bs_$side\[1\] S keep_$side] $strength.bs_$side\[1\] ""] \
    [list mux2_1 bs_${side}_0 $bits [list A0 low A1 d:$strength.bs_$side\[0\] S keep_$side] $strength.bs_$side\[0\] ""]
}
set within1 [map_change "change 1 (bS of temporal edges)" $change1]

# crossing nets found by structure
set status_handshake u_ring_registers.u_status_handshake
set transfer_mux [driver [pin_net [register u_ring_registers.transfer_events\[0\]] D]]
if {$transfer_mux eq "" || ![string match sg13g2_mux2* [[[$transfer_mux getInst] getMaster] getName]] ||
    [pin_net [$transfer_mux getInst] A1] ne [pin_net [register u_ring_registers.u_core_status.pending\[0\]] Q]} {
  fail "transfer_events\[0\] is not loaded by a mux2 from pending\[0\]"
}
dict set nets transfer_start [pin_net [$transfer_mux getInst] S]

set core_active [pin_net [register u_ring_registers.core_active] Q]
foreach iterm [[pin_net [register $status_handshake.request_seen] Q] getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_and3* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A B C} {
    if {[pin_net $inst $pin] eq $core_active} {
      dict set nets status_take [pin_net $inst X]
    }
  }
}
if {![dict exists $nets status_take]} {
  fail "no and3 of request_seen and core_active for the status take"
}

# the status hold term is the one paired with the register's own output in its a22oi
set status0 [register u_ring_registers.status\[0\]]
set hold_inverter [driver [pin_net $status0 D]]
if {$hold_inverter eq "" || ![string match sg13g2_inv* [[[$hold_inverter getInst] getMaster] getName]]} {
  fail "status\[0\] D is not an inverter output"
}
set hold_gate [driver [pin_net [$hold_inverter getInst] A]]
if {$hold_gate eq "" || ![string match sg13g2_a22oi* [[[$hold_gate getInst] getMaster] getName]]} {
  fail "status\[0\] is not loaded through an a22oi"
}
set own [pin_net $status0 Q]
foreach {pin pair} {A1 A2 A2 A1 B1 B2 B2 B1} {
  if {[pin_net [$hold_gate getInst] $pin] eq $own} {
    dict set nets status_hold [pin_net [$hold_gate getInst] $pair]
  }
}
if {![dict exists $nets status_hold]} {
  fail "no hold term beside status\[0\]"
}
say "\nfound nets: transfer_start [[dict get $nets transfer_start] getName],\
status_take [[dict get $nets status_take] getName], status_hold [[dict get $nets status_hold] getName]"

# change 2: row_concealed
# The row ends when next_y[0] changes. next_y also returns to 0 at picture done, which
# ev_picture_done masks. transfer_send is left alone because the row event is always followed by
# concealed events of the same row.
set row {u_loss_tracker.next_y[0] u_loss_tracker.start_pending}
set pending {u_ring_registers.u_core_status.pending[0] u_ring_registers.transfer_events[0]}
set ring {u_ring_registers.status[0]}
set read {u_ring_node.read_value[5]}
set change2 [list \
  [list sdfrbp_1 row_parity $row {D q:u_loss_tracker.next_y[0] RESET_B reset:u_loss_tracker.next_y[0]} "" clk] \
  [list xor2_1 row_end $row {A q:u_loss_tracker.next_y[0] B row_parity} "" ""] \
  [list mux2_1 received_n $row {A0 high A1 q:u_loss_tracker.start_lost S q:u_loss_tracker.start_pending} "" ""] \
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

set within2 [map_change "change 2 (STATUS bit 5, row_concealed)" $change2]

# no cell added, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    say "added: $name"
    incr changed
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    say "moved or resized: $name"
    incr changed
  }
}
set count_before [dict size $before]
set count_after [llength [$block getInsts]]
say "\ninstances $count_before before, $count_after after, $changed added, moved or resized"

# every used spare output has a load
foreach label [dict keys $nets] {
  set net [dict get $nets $label]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && ![string match *_n $label]} {
    say "no load on $label"
    incr changed
  }
}

write_db $out_dir/conceal_deblock_a1_dry.odb
close $report
if {$changed || $count_before != $count_after || !$within1 || !$within2} {
  puts "FAIL: dry run"
  exit 1
}
puts "dry run done"
