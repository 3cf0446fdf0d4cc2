source flow/common.tcl
read_views

# A1_STAGE names the output folder under the build, A1_INPUT the A0 database after its ECO. A1_ROUTE 0 maps and
# rewires an unrouted database only, for a trial on the placement.
set stage [expr {[info exists ::env(A1_STAGE)] ? $::env(A1_STAGE) : "a1/final"}]
set input [expr {[info exists ::env(A1_INPUT)] ? $::env(A1_INPUT) : "$build/a0_eco/final/$design_name.odb"}]
set route [expr {[info exists ::env(A1_ROUTE)] ? $::env(A1_ROUTE) : 1}]
set report_name a1_eco.rpt
set net_prefix a1
source eco/spare_eco.tcl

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

set antenna_inputs {}
source eco/spare_route.tcl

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
