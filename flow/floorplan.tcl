source flow/common.tcl

read_views
read_verilog $build/synth/$design_name.v
link_design $design_name
set block [ord::get_db_block]

# ABC buffers go; repair puts back what placement needs
remove_buffers

# outline from the synthesized area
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
set margin $floorplan(margin)
set core_needed [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set height [expr {$core_needed / (0.75 * ($width - 2 * $margin)) + 2 * $margin}]
set height [expr {max($height, $floorplan(min_height))}]
set height [expr {ceil($height / 7.56) * 7.56}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, notch at (%.2f, %.2f)" \
  $cell_area $macro_area $width $height $notch_x $notch_y]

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
