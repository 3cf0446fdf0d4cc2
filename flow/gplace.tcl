source flow/common.tcl
read_stage pdn
set block [ord::get_db_block]
read_sdc constraints/conceal_deblock.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $place(layer_adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set out $build/gplace
file mkdir $out

# Units held to a region: each unit's cells, as flow/units.py assigns them from instance names and
# nets, are grouped into an inclusive region, which the placer keeps them inside.
if {[llength $place(regions)]} {
  write_units_table $out/units_netlist.txt
  exec python3 flow/units.py $out/units_netlist.txt $out/units.txt
  set unit_of [dict create]
  foreach line [split [string trim [read [open $out/units.txt]]] \n] {
    dict set unit_of [lindex $line 0] [lindex $line 1]
  }
  foreach {unit box} $place(regions) {
    set region [odb::dbRegion_create $block region_$unit]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region group_$unit]
    set members 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed]} { continue }
      set name [$inst getName]
      if {[dict exists $unit_of $name] && [dict get $unit_of $name] eq $unit} {
        $group addInst $inst
        incr members
      }
    }
    puts [format "region %s: %d cells in (%.1f %.1f) to (%.1f %.1f) um" $unit $members $x0 $y0 $x1 $y1]
    if {$members == 0} {
      fail "region $unit has no cells"
    }
  }
}

set options [list -density $place(density) -pad_left 1 -pad_right 1]
if {$place(routability)} {
  lappend options -routability_driven
}
if {$place(timing_driven)} {
  lappend options -timing_driven
}
global_placement {*}$options

write_stage gplace
