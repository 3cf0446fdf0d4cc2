# Build 5's setup buffers, outside the frozen flow. At 1dc06dd flow/eco_fix.tcl holds these lines
# after its clock pin repair, and sourced there this file does the same.
rename clock_pin_repair clock_pin_groups

# setup paths through a long wire behind a gate made in one size
# On build 5 the loss tracker's state paths crossed the die on two nets driven by sg13g2_nand4_1
# and sg13g2_o21ai_1 (73 and 105 fF, 1.2 ns each). The kit has no larger size of either, and the
# first round's buffering left both, so they stayed at -0.21 ns. Each such driver on a failing path
# gets an sg13g2_buf_8 beside it that takes all its gates. The drivers are collected before the
# first insertion, since an edit invalidates the timer's paths.
set eco(setup_wire_slew) 0.75
proc setup_wire_buffers {record} {
  global eco
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name $pin]
      if {[dict exists $drivers $name]} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![string match sg13g2_* $master] || [string match sg13g2_slgcp* $master]} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $eco(setup_wire_slew)} continue
      if {[llength [stronger_cells $inst [get_property $pin lib_pin_name]]]} continue
      dict set drivers $name [list $master $slew $slack]
    }
  }
  dict for {name figures} $drivers {
    lassign $figures master slew slack
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lassign [split_diodes [get_pins -of_objects $net -filter "direction == input"]] gates guards
    if {![llength $gates]} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [with_diodes $gates $guards] \
      -location [location [list $pin]] -buffer_name eco_setup_buffer -net_name eco_setup_net
    puts $record [format "setup buffer at %s (%s): slew %.3f ns, %d gates, path slack %.3f ns" \
      $name $master $slew [llength $gates] $slack]
  }
  puts $record "setup buffers: [dict size $drivers]"
}

# The round calls its clock pin repair once the incremental global route has started, so the setup
# buffers go in there too, and the round legalizes and routes them with its other changes.
proc clock_pin_repair {record} {
  clock_pin_groups $record
  setup_wire_buffers $record
}

