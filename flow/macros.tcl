# macros by master, in rows; R0 has the pins south, MX north
set core_box [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core_box xMin]]
set core_ly [ord::dbu_to_microns [$core_box yMin]]
set core_ux [ord::dbu_to_microns [$core_box xMax]]
set core_uy [ord::dbu_to_microns [$core_box yMax]]
set row_height 3.78
set site_width 0.48

set macro_size {}
foreach inst [sram_instances] {
  set name [$inst getName]
  regexp {(u_[a-z_0-9]+)[./]u_macro$} $name -> role
  set master [$inst getMaster]
  dict set macro_inst $role $inst
  dict set macro_size $role [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
if {[dict size $macro_size] != 12} {
  fail "found [dict size $macro_size] SRAM macros, expected 12"
}

proc macro_width {role} {
  global macro_size
  return [lindex [dict get $macro_size $role] 0]
}

proc macro_height {role} {
  global macro_size
  return [lindex [dict get $macro_size $role] 1]
}

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc put_macro {role x y orient} {
  global macro_inst core_lx core_ly row_height site_width
  set x [snap $x $core_lx $site_width]
  set y [snap $y $core_ly $row_height]
  set inst [dict get $macro_inst $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-14s %-34s at (%8.2f, %8.2f) %s" $role [[$inst getMaster] getName] $x $y $orient]
}

# a row runs from the west to the east edge of its span; its gaps take the slack in proportion
proc row_positions {span_lx span_ux roles gaps} {
  set used 0.0
  foreach role $roles {
    set used [expr {$used + [macro_width $role]}]
  }
  set planned [expr [join [concat $gaps 0] +]]
  set slack [expr {($span_ux - $span_lx) - $used - $planned}]
  if {$slack < 0} {
    fail "macro row [join $roles ,] is [format %.1f [expr {-$slack}]] um too wide"
  }
  set x $span_lx
  set positions {}
  foreach role $roles gap [concat $gaps 0] {
    lappend positions $x
    set share [expr {$planned > 0 ? $slack * $gap / $planned : 0}]
    set x [expr {$x + [macro_width $role] + $gap + $share}]
  }
  return $positions
}

# S0 on the south edge, pins north into channel A
set s0_roles {u_side_row u_work0 u_work1}
set s0_x [row_positions $core_lx $core_ux $s0_roles [list $floorplan(gap_s0_pins) $floorplan(gap_s0_work)]]
foreach role $s0_roles x $s0_x {
  put_macro $role $x $core_ly MX
}
set s0_top [expr {$core_ly + [macro_height u_side_row]}]

# S1, back-to-back pairs above channel A: lower pins south, upper pins north
# channels A and B share the height that the south band leaves, A at least its minimum
set notch_core_y [lindex $core 7]
set s1_height [expr {[macro_height u_error_map0] + $floorplan(pair_gap) + [macro_height u_error_map1]}]
set channel_a [expr {max($floorplan(channel_a), ($notch_core_y - $s0_top - $s1_height) / 2)}]
set s1_y [expr {$s0_top + $channel_a}]
set s1_x [row_positions $core_lx $core_ux {u_error_map0 u_work2 u_work3} \
  [list $floorplan(gap_s1_wide) $floorplan(gap_s1_write)]]
foreach lower {u_error_map0 u_work2 u_work3} upper {u_error_map1 u_fetch0 u_fetch1} x $s1_x {
  put_macro $lower $x $s1_y R0
  put_macro $upper $x [expr {$s1_y + [macro_height $lower] + $floorplan(pair_gap)}] MX
}

# N0 on the north edge of the northwest arm, pins south into channel C
set n0_y [expr {$core_uy - [macro_height u_top_luma0]}]
put_macro u_top_luma0 $core_lx $n0_y R0

# N1, back to back below channel C: luma pins north, chroma pins south into channel D
set n1_height [expr {[macro_height u_top_luma1] + $floorplan(pair_gap) + [macro_height u_top_chroma]}]
set channel_c [expr {max($floorplan(channel_c), ($n0_y - $notch_core_y - $n1_height) / 2)}]
# the upper macro is snapped first, so the pair gap is taken from where it really lands
set n1_y [snap [expr {$n0_y - $channel_c - [macro_height u_top_luma1]}] $core_ly $row_height]
put_macro u_top_luma1 $core_lx $n1_y MX
put_macro u_top_chroma $core_lx [expr {$n1_y - $floorplan(pair_gap) - [macro_height u_top_chroma]}] R0

set channel_d [expr {$n1_y - $floorplan(pair_gap) - [macro_height u_top_chroma] - $notch_core_y}]
set channel_b [expr {$notch_core_y - ($s1_y + [macro_height u_error_map0] + $floorplan(pair_gap) + [macro_height u_error_map1])}]
puts [format "channels: A %.1f um, B %.1f um above the error maps, C %.1f um, D %.1f um above the notch line" \
  $channel_a $channel_b $channel_c $channel_d]
if {$channel_b < 100 || $channel_d < 100} {
  fail "channel B or D is under 100 um"
}
