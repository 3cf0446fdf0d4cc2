# pins by interface and edge, each on a routing track
set pin_depth 0.8
set pin_width 0.2

proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base index
        lappend found [list $base [expr {$index eq "" ? -1 : $index}] $name]
        break
      }
    }
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

# pins from the given centre along an edge: south and north edges run in x, west and east in y
proc pin_row {names edge centre pitch} {
  global pin_depth pin_width width height notch_x notch_y pins
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south { set location [list $along [expr {$pin_depth / 2}]] }
      notch_south { set location [list $along [expr {$notch_y - $pin_depth / 2}]] }
      west { set location [list [expr {$pin_depth / 2}] $along] }
      notch_west { set location [list [expr {$notch_x - $pin_depth / 2}] $along] }
    }
    if {$edge in {south notch_south}} {
      set layer $pins(ver_layer)
      set size [list $pin_width $pin_depth]
    } else {
      set layer $pins(hor_layer)
      set size [list $pin_depth $pin_width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
  return [list $first [expr {$first + ($count - 1) * $pitch}]]
}

proc check_span {what span low high} {
  if {[lindex $span 0] < $low || [lindex $span 1] > $high} {
    fail "$what pins span [format {%.1f to %.1f} {*}$span], outside $low to $high"
  }
  puts [format "pins %-22s %8.2f to %8.2f um" $what {*}$span]
}

# reconstruction stream: west edge at the height of channel A
set pitch_y 0.84
set pitch_x 0.96
set rec_pins [ports_like {rec_*}]
set span [pin_row $rec_pins west [expr {$s0_top + $channel_a / 2}] $pitch_y]
check_span "rec west" $span $s0_top $s1_y

# frame-store read channels: horizontal inner edge of the notch, above the fetch buffers
set fetch_left [lindex $s1_x 1]
set fetch_right [expr {[lindex $s1_x 2] + [macro_width u_fetch1]}]
set read_pins [ports_like {fs_ar* fs_r*}]
set centre [expr {max(($fetch_left + $fetch_right) / 2, $notch_x + 20 + [llength $read_pins] * $pitch_x / 2)}]
set span [pin_row $read_pins notch_south $centre $pitch_x]
check_span "fs read notch" $span [expr {$notch_x + 10}] [expr {$width - 10}]

# frame-store write channels: lower part of the vertical inner edge
set write_pins [ports_like {fs_aw* fs_w* fs_b*}]
set span [pin_row $write_pins notch_west [expr {$notch_y + 20 + [llength $write_pins] * $pitch_y / 2}] $pitch_y]
check_span "fs write notch" $span [expr {$notch_y + 10}] $height

# clocks, resets, ring, host and test: south edge in the pin gap of S0, clk in the middle
set gap_left [expr {[lindex $s0_x 0] + [macro_width u_side_row]}]
set gap_right [lindex $s0_x 1]
set gap_centre [expr {($gap_left + $gap_right) / 2}]
set west_group [concat [ports_like {scan_in* scan_out* scan_en test_mode}] [ports_like {rst_n}]]
set east_group [concat [ports_like {ring_rst_n ring_clk}] [ports_like {ring_in* ring_out*}] [ports_like {host_*}]]
pin_row clk south $gap_centre $pitch_x
set spacing [expr {4 * $pitch_x}]
set span_west [pin_row $west_group south [expr {$gap_centre - $spacing - ([llength $west_group] - 1) * $pitch_x / 2}] $pitch_x]
set span_east [pin_row $east_group south [expr {$gap_centre + $spacing + ([llength $east_group] - 1) * $pitch_x / 2}] $pitch_x]
check_span "south gap" [list [lindex $span_west 0] [lindex $span_east 1]] $gap_left $gap_right

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  fail "$placed of [llength [$block getBTerms]] pins placed"
}
