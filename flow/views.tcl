source flow/common.tcl
source flow/parasitics.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set out $::env(VIEWS)
read_stage $stage
source flow/rc.tcl
file mkdir $out

# the abstract and the typical extraction do not depend on the mode, so the functional session
# writes them
if {$mode eq "func"} {
  set block [ord::get_db_block]

  # notch corner of the L
  set die [$block getDieArea]
  set corners {}
  set notch {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    lappend corners "$x $y"
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lappend notch $x $y
    }
  }
  lassign $notch notch_x notch_y
  if {[llength $notch] != 2 || "$notch_x [$die yMax]" ni $corners || "[$die xMax] $notch_y" ni $corners} {
    fail "die outline is not an L with its notch at the northeast corner"
  }
  set lower [list [$die xMin] [$die yMin] [$die xMax] $notch_y]
  set upper [list [$die xMin] $notch_y $notch_x [$die yMax]]

  # abstract
  # write_abstract_lef obstructs the bounding box on every layer, the notch and TopMetal2 included, so
  # its obstructions are replaced by the L on Metal1 to Metal5, with the L as the overlap outline.
  write_abstract_lef -bloat_occupied_layers $out/abstract.lef
  set in [open $out/abstract.lef]
  set text [read $in]
  close $in
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    fail "no obstructions in the abstract from write_abstract_lef"
  }
  set lef [open $out/$design_name.lef w]
  puts -nonewline $lef [string range $text 0 $start]
  puts $lef "  OBS"
  foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer ;"
    foreach box [list $lower $upper] {
      set microns [lmap value $box {ord::dbu_to_microns $value}]
      puts $lef "      RECT [join $microns { }] ;"
    }
  }
  puts $lef "  END"
  puts $lef "END $design_name"
  puts $lef "END LIBRARY"
  close $lef
  file delete $out/abstract.lef

  # typical extraction at nominal capacitance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out/$design_name.typical.spef
}

# constraints as read on the final database
read_corners $stage
set ::clock_tree_built 1
read_sdc [dict get {func constraints/conceal_deblock.sdc shift constraints/shift.sdc} $mode]
set_propagated_clock [all_clocks]
read_corners $stage
write_sdc -no_timestamp $out/$design_name.$mode.sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
