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

# cells held to regions
# A region holds the cells whose names match its pattern, so a unit's registers and wrappers, never
# the gates that synthesis renamed. flow/units.py gives those gates the unit of their neighbours,
# which puts the working store's multiplexers into the client that feeds them most, and a region
# built that way pulled them away from the banks. Region boxes must leave out the macros and their
# halos, since the placer of a region sees no macro, and the top level places nothing inside them.
# The placer of a region counts every placement blockage of the block as fixed area inside the
# region, so the notch blockage (1.59 mm2) made run 4's region diverge (GPL-0305). That blockage
# belongs to the floorplan and cannot be removed, so its density limit is opened while global
# placement runs. The notch has no rows, so the top level places nothing there either way.
set regions {}
set lifted {}
if {[llength $place(regions)]} {
  foreach blockage [$block getBlockages] {
    lappend lifted $blockage [$blockage getMaxDensity]
    $blockage setMaxDensity 100
  }
  set index 0
  foreach {pattern boxes} $place(regions) {
    set region [odb::dbRegion_create $block region_$index]
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region group_$index]
    set members 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || ![string match $pattern [$inst getName]]} continue
      $group addInst $inst
      incr members
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "region %d, %s: %d cells, %.0f um2 in %d boxes of %.0f um2 (%.0f%%)" $index $pattern $members \
      $cell_area [llength $boxes] $area [expr {100.0 * $cell_area / $area}]]
    if {$members == 0} {
      fail "region $pattern has no cells"
    }
    lappend regions $region $group
    incr index
  }
}

# gaps of the inner macro rows
# Rows and gaps are found as in flow/groute.tcl. Rows against the core's edge are left open, since
# no net crosses them. The standard-cell rows inside a gap are taken out for global placement and
# put back afterwards, because a placement blockage there would count against every region.
set removed_rows {}
if {$place(gap_keepout)} {
  set core_box [$block getCoreArea]
  set macro_rows {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    set placed 0
    for {set i 0} {$i < [llength $macro_rows]} {incr i} {
      lassign [lindex $macro_rows $i] y0 y1 spans
      if {[$box yMin] <= $y1 + [um 5] && [$box yMax] >= $y0 - [um 5]} {
        lset macro_rows $i [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}] \
          [concat $spans [list [list [$box xMin] [$box xMax]]]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend macro_rows [list [$box yMin] [$box yMax] [list [list [$box xMin] [$box xMax]]]]
    }
  }
  set halo [um $floorplan(halo)]
  set gaps {}
  foreach macro_row $macro_rows {
    lassign $macro_row y0 y1 spans
    if {$y0 - $halo <= [$core_box yMin] || $y1 + $halo >= [$core_box yMax]} continue
    set columns {}
    foreach span [lsort -integer -index 0 $spans] {
      if {[llength $columns] && [lindex $span 0] <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
      } else {
        lappend columns $span
      }
    }
    for {set i 1} {$i < [llength $columns]} {incr i} {
      lappend gaps [list [lindex $columns [expr {$i - 1}] 1] $y0 [lindex $columns $i 0] $y1]
    }
  }
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    set count 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
      lappend removed_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
        [$row getDirection] [$row getSiteCount] [$row getSpacing]]
      odb::dbRow_destroy $row
      incr count
    }
    puts [format "gap (%.2f %.2f) to (%.2f %.2f) um: %d rows out for global placement" \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $count]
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

# Regions steer global placement only. They go before the database is written, so that legalization
# and the clock and repair buffers of later stages see no fence.
foreach {region group} $regions {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach {blockage density} $lifted {
  $blockage setMaxDensity $density
}
foreach row $removed_rows {
  odb::dbRow_create $block {*}$row
}

write_stage gplace
