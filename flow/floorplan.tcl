source flow/common.tcl

read_views
read_verilog $build/synth/$design_name.v
link_design $design_name
set block [ord::get_db_block]

# ABC buffers go; repair puts back what placement needs
remove_buffers

# fixed outline; the synthesized area only has to fit it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width $floorplan(width)
set height $floorplan(height)
set margin $floorplan(margin)
set notch_x $floorplan(notch_x)
set notch_y $floorplan(notch_y)
set core_l [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $core_l}]
puts [format "outline: die %.2f x %.2f um, notch at (%.2f, %.2f); cells %.0f um2, macros %.0f um2, %.1f%% of the L" \
  $width $height $notch_x $notch_y $cell_area $macro_area [expr {100 * $utilization}]]
if {$utilization > $floorplan(max_utilization)} {
  fail [format "synthesized cells and macros fill %.1f%% of the L, over %.0f%%" [expr {100 * $utilization}] [expr {100 * $floorplan(max_utilization)}]]
}

# L-shaped die and core; the northeast quarter belongs to the frame-store controller
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

foreach tie [list $tie_high $tie_low] {
  set lib_cell [get_lib_cells [lindex $tie 0]]
  repair_tie_fanout -separation 5 [get_full_name [lindex $lib_cell 0]]/[lindex $tie 1]
}

source flow/macros.tcl
source flow/pins.tcl

cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

write_stage floorplan
