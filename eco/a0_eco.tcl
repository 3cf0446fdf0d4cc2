source flow/common.tcl
read_views

# A0_ECO_STAGE names the output folder under the build, A0_ECO_INPUT the frozen A0 database.
# A0_ECO_ROUTE 0 maps and rewires an unrouted database only, for a trial on the placement.
set stage [expr {[info exists ::env(A0_ECO_STAGE)] ? $::env(A0_ECO_STAGE) : "a0_eco/final"}]
set input [expr {[info exists ::env(A0_ECO_INPUT)] ? $::env(A0_ECO_INPUT) : "$build/final/$design_name.odb"}]
set route [expr {[info exists ::env(A0_ECO_ROUTE)] ? $::env(A0_ECO_ROUTE) : 1}]
set report_name a0_eco.rpt
set net_prefix eco
source eco/spare_eco.tcl

# register cones, looking through buffers
proc cone_registers {net depth} {
  global registers
  set iterm [logic_driver $net]
  if {$iterm eq ""} {
    return [list "port"]
  }
  set inst [$iterm getInst]
  set name [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
  if {[dict exists $registers $name] && [dict get $registers $name] eq $inst} {
    return [list $name]
  }
  if {$depth == 0} {
    return [list "deeper"]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
      lappend found {*}[cone_registers [$input getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# the gates and registers that a net reaches, looking through buffers and up to depth gates on
proc reached_cells {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} continue
    if {[string match sg13g2_buf_* $master]} {
      lappend cells {*}[reached_cells [pin_net $inst X] $depth]
    } elseif {$depth > 0 && ![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend cells {*}[reached_cells [$output getNet] [expr {$depth - 1}]]
        }
      }
    } else {
      lappend cells [string map {\\ ""} [$inst getName]]
    }
  }
  return [lsort -unique $cells]
}

# change 1: picture_last_mb is kept at the picture done
# Its clock is enabled by picture_done or start_pending, and its D was cleared by picture_done. A
# mux now gives it its own output while picture_done is high. picture_done is the D net of
# ev_picture_done, and the present D must be a nor2 of it.
set picture_done [pin_net [register ev_picture_done] D]
set last_mb_gate [logic_driver [pin_net [register picture_last_mb] D]]
if {$last_mb_gate eq "" || ![string match sg13g2_nor2_* [master_of $last_mb_gate]] ||
    !([same_signal [pin_net [$last_mb_gate getInst] A] $picture_done] ||
      [same_signal [pin_net [$last_mb_gate getInst] B] $picture_done])} {
  stop "picture_last_mb D is not a nor2 of picture_done"
}
dict set found picture_done $picture_done
set change1 [list \
  [list mux2_1 last_mb_next {picture_last_mb} {A0 d:picture_last_mb A1 q:picture_last_mb S picture_done} picture_last_mb ""] \
]
map_change "change 1 (picture_last_mb kept at the picture done)" $change1
repair_fanout "change 1"

# change 2: mb_vec_valid is qualified by the lost flag
# The netlist has no RTL name for mb_vec_valid. It is the nor4 of beat[2], beat[3], beat[4] and the
# rest of the beat 3 decode with accept and in_picture, and it reaches only the enables of the eight
# vector record clock gates. An inverter and a nor2 with lost are spliced in behind it.
set beat_drivers [lmap bit {2 3 4} {logic_driver [pin_net [register u_stream_input.beat\[$bit\]] Q]}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_nor4_* [[$inst getMaster] getName]]} continue
  set matches 0
  foreach pin {A B C D} {
    if {[logic_driver [pin_net $inst $pin]] in $beat_drivers} {
      incr matches
    }
  }
  if {$matches == 3} {
    lappend candidates $inst
  }
}
if {[llength $candidates] != 1} {
  stop "[llength $candidates] nor4 gates of beat\[2\], beat\[3\] and beat\[4\], where one was expected"
}
set decode [lindex $candidates 0]
set vec_valid [pin_net $decode Y]
set expected {u_stream_input.beat[0] u_stream_input.beat[1] u_stream_input.beat[2] u_stream_input.beat[3]
  u_stream_input.beat[4] u_stream_input.in_picture u_stream_input.in_valid u_stream_input.ready_seen}
set cone [cone_registers $vec_valid 4]
if {$cone ne [lsort $expected]} {
  stop "the beat 3 decode reads $cone"
}
set gates [lmap slot {0 1 2 3 4 5 6 7} {string cat "u_loss_tracker.g_rec_vector\[$slot\].u_gate.u_cell"}]
set gate_cells {}
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] in $gates} {
    lappend gate_cells $inst
  }
}
if {[llength $gate_cells] != 8} {
  stop "[llength $gate_cells] vector record clock gates, where 8 were expected"
}
set reached [reached_cells $vec_valid 2]
if {$reached ne [lsort $gates]} {
  stop "the beat 3 decode reaches $reached"
}
say "\nmb_vec_valid: [$vec_valid getName], driven by [$decode getName] ([[$decode getMaster] getName])"
dict set found mb_vec_valid $vec_valid

lassign [center $decode] decode_x decode_y
set loads_at [list [list $decode_x $decode_y]]
foreach iterm [$vec_valid getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads_at [center [$iterm getInst]]
  }
}
set change2 [list \
  [list inv_1 vec_valid_n [list [list $decode_x $decode_y]] {A mb_vec_valid} "" ""] \
  [list nor2_1 vec_valid [list [centroid $loads_at] [center [register u_stream_input.lost]]] {A vec_valid_n B q:u_stream_input.lost} "" ""] \
]
map_change "change 2 (mb_vec_valid qualified by lost)" $change2
move_loads mb_vec_valid vec_valid
repair_fanout "change 2"

# inputs over the antenna ratio
# The kit's antenna deck, counting a driver only from the metal that joins the gate, gives these on
# the frozen layout (limit 200): the two SRAM address inputs 254.8 and 241.5 on Metal3, the SRAM
# data inputs 204.8 on Metal3 and 200.4 on Metal4, and the three gates 200.1 to 201.3.
set antenna_inputs {
  u_work_store.u_work0.u_macro B_ADDR[5]
  u_work_store.u_work0.u_macro B_ADDR[7]
  u_work_store.u_work0.u_macro B_DIN[7]
  u_work_store.u_work3.u_macro B_DIN[13]
  _156557_ B
  _126519_ A1
  u_loss_tracker.left_queue[2][2]$_DFFE_PP_ SCD
}
source eco/spare_route.tcl

set change1_pins [list [sta_pin [register picture_last_mb] D]]
set change2_pins [lmap inst $gate_cells {sta_pin $inst GATE}]
file delete $out/timing.txt
foreach command [list \
  {report_worst_slack -max -digits 3} \
  {report_worst_slack -min -digits 3} \
  {report_tns -max -digits 3} \
  [list report_checks -path_delay max -corner slow -to $change1_pins -fields {slew cap fanout} -digits 3] \
  [list report_checks -path_delay min -corner fast -to $change1_pins -digits 3] \
  [list report_checks -path_delay max -corner slow -to $change2_pins -group_path_count 8 -format end] \
  [list report_checks -path_delay max -corner slow -to $change2_pins -fields {slew cap fanout} -digits 3] \
  [list report_checks -path_delay min -corner fast -to $change2_pins -group_path_count 8 -format end] \
] {
  tee -file $out/timing.txt -append $command
}
foreach title {1 2} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [set change${title}_pins]] 0]
  say [format "change %s setup slack, slow corner, routed: %.3f ns at %s" $title [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
