source flow/common.tcl
read_stage cts
set block [ord::get_db_block]
source flow/rc.tcl
set out $build/groute
file mkdir $out
file delete {*}[glob -nocomplain $out/overflow*.rpt]

# Global route reserves less of Metal2 and Metal3 than placement does. With placement's 0.65 and
# 0.5 the clock tree's nets left overflow after 150 congestion iterations; with 0.5 and 0.4 the
# router ended with none.
set adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock nets first
# The tree stage routed the clock nets on their own. Here each of their wires is reserved as a blockage
# one track wide on its layer, and the clock nets are set aside as special nets, which the router
# leaves alone, while the signal nets are routed. The two sets of routes are then read back as one.
# On release 1.0's tree the clock nets came out 3% shorter routed this way, and the register skew
# 0.06 ns smaller (runs/clock_first.rst).
set clock_routes $build/cts/clock_routes.segs
if {![file readable $clock_routes]} {
  fail "no clock routes at $clock_routes"
}
set tech [[ord::get_db] getTech]
set clock_nets {}
set blockages {}
foreach line [split [read [open $clock_routes]] \n] {
  if {$line in {( ) {}}} continue
  if {[llength $line] == 1} {
    lappend clock_nets [$block findNet $line]
    continue
  }
  lassign $line x0 y0 layer0 x1 y1 layer1
  if {$layer0 ne $layer1} continue
  set layer [$tech findLayer $layer0]
  set half [expr {[$layer getPitch] / 2 - 1}]
  if {$y0 == $y1} {
    set box [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
  } else {
    set box [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
  }
  lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
}
foreach net $clock_nets {
  $net setSpecial
}
global_route -congestion_iterations 50 -congestion_report_file $out/overflow.rpt -allow_congestion -verbose
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net $clock_nets {
  $net clearSpecial
}
write_global_route_segments $out/signal_routes.segs
set file [open $out/routes.segs w]
puts -nonewline $file [read [open $clock_routes]]
puts -nonewline $file [read [open $out/signal_routes.segs]]
close $file
read_global_route_segments $out/routes.segs

# routed length of the clock nets in a segments file, and the overflowing gcells that they cross
proc clock_route_figures {segments report} {
  global clock_nets
  set names [dict create]
  foreach net $clock_nets {
    dict set names [$net getName] 1
  }
  set boxes {}
  if {[file readable $report]} {
    set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read [open $report]]]
  }
  set length 0
  set crossed [dict create]
  set clock 0
  foreach line [split [read [open $segments]] \n] {
    if {$line in {( ) {}}} continue
    if {[llength $line] == 1} {
      set clock [dict exists $names $line]
      continue
    }
    if {!$clock} continue
    lassign $line x0 y0 layer0 x1 y1 layer1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    foreach {all bx0 by0 bx1 by1} $boxes {
      if {min($x0, $x1) <= $bx1 * 1000 && max($x0, $x1) >= $bx0 * 1000 && min($y0, $y1) <= $by1 * 1000 && max($y0, $y1) >= $by0 * 1000} {
        dict set crossed $bx0,$by0 1
      }
    }
  }
  return [format "%d clock nets, %.0f um routed, %d of %d overflowing gcells on them" \
    [dict size $names] [ord::dbu_to_microns $length] [dict size $crossed] [expr {[llength $boxes] / 5}]]
}
set clock_report [list "alone, from the tree stage: [clock_route_figures $clock_routes {}]" \
  "with the signal nets: [clock_route_figures $out/routes.segs $out/overflow.rpt]"]

# Repair on the global routes. Nets that cross a macro row must go round it through a gap, which
# the placement estimate does not see. While the parasitics come from the global routes, the
# resizer reroutes each net that it changes, so every repair below is judged on the routes that it
# leaves; only the nets that legalization moves are routed again after each step, and the design is
# not routed again as a whole.
# The SDC is read on the global-route parasitics, since its port budgets take the register nearest the
# mean clock arrival as their reference.
set_dont_use $dont_use
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/conceal_deblock.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
tee -file $out/timing_before_repair.txt {report_worst_slack -max -digits 3}
tee -file $out/timing_before_repair.txt -append {report_worst_slack -min -digits 3}
tee -file $out/timing_before_repair.txt -append {report_tns -max -digits 3}

proc legalize_and_reroute {report} {
  global out
  global_route -start_incremental
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  global_route -end_incremental -allow_congestion -congestion_report_file $out/$report
  estimate_parasitics -global_routing
}

# slew, capacitance and fanout
repair_design
legalize_and_reroute overflow_repair_design.rpt
# setup, aimed beyond zero by the measured offset between these estimates and sign-off
repair_timing -setup -setup_margin $groute(setup_margin) -repair_tns $groute(repair_tns)
legalize_and_reroute overflow_repair_timing.rpt
# hold at the fast corner on the propagated tree, with a margin that survives extraction; setup
# is protected by the resizer's own check
repair_timing -hold -hold_margin $groute(hold_margin)
legalize_and_reroute overflow_repair_hold.rpt
# slew and capacitance of what the hold buffers and legalization changed
repair_design
legalize_and_reroute overflow_final.rpt

# the stage ends with the overflow of its incremental routes counted
# (the router writes the congestion report only when some gcell overflows)
set overflow_gcells 0
if {[file exists $out/overflow_final.rpt]} {
  set overflow_gcells [regexp -all {bbox = } [read [open $out/overflow_final.rpt]]]
}
puts "groute: $overflow_gcells overflow gcells after the last incremental route"
write_global_route_segments $out/routes.segs
lappend clock_report "after repair: [clock_route_figures $out/routes.segs $out/overflow_final.rpt]"
set file [open $out/clock_routes.txt w]
puts $file [join $clock_report \n]
close $file
puts [join $clock_report \n]
global_connect
tee -file $out/check_placement.txt {check_placement -verbose}

write_stage groute
write_guides $out/$design_name.guide

# macro-row gaps
# Rows are the macros that overlap in y, joined across the 3.78 um back-to-back spacing. A gap is
# the free span between two neighbouring macro columns of a row, over the full height of the row.
set rows {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set placed 0
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] y0 y1 members
    if {[$box yMin] <= $y1 + [um 5] && [$box yMax] >= $y0 - [um 5]} {
      lset rows $i [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}] [concat $members [list $inst]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list [$box yMin] [$box yMax] [list $inst]]
  }
}
set gaps {}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row y0 y1 members
  set spans {}
  foreach inst $members {
    lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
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

# gcell usage and the nets through each gap, from the guides
# Each guide adds one track to every gcell that it covers, on its own layer. A net crosses a row
# through a gap when one of its Metal2 or Metal4 guides spans the middle of the row inside the gap.
set tech [[ord::get_db] getTech]
set gcell_grid [$block getGCellGrid]
set xs [$gcell_grid getGridX]
set ys [$gcell_grid getGridY]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
array unset usage
array unset crossing
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  array unset seen
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    for {set gx [expr {[$box xMin] / $step_x}]} {$gx < ([$box xMax] + $step_x - 1) / $step_x} {incr gx} {
      for {set gy [expr {[$box yMin] / $step_y}]} {$gy < ([$box yMax] + $step_y - 1) / $step_y} {incr gy} {
        incr usage($layer,$gx,$gy)
      }
    }
    if {$layer ni {Metal2 Metal4}} continue
    set index 0
    foreach gap $gaps {
      lassign $gap x0 y0 x1 y1
      set middle [expr {($y0 + $y1) / 2}]
      if {![info exists seen($index,$layer)] && [$box yMin] < $middle && [$box yMax] > $middle && [$box xMax] > $x0 && [$box xMin] < $x1} {
        set seen($index,$layer) 1
        incr crossing($index,$layer)
      }
      incr index
    }
  }
}

set overflow_boxes {}
foreach report {overflow.rpt overflow_final.rpt} {
  if {[file readable $out/$report]} {
    set overflow_boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read [open $out/$report]]]
  }
}
set report {}
set index 0
foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  set line [format "gap %d  x %.1f to %.1f um  y %.1f to %.1f um  width %.1f um" $index \
    [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}] [expr {($x1 - $x0) / 1000.0}]]
  foreach layer {Metal2 Metal4} {
    set nets [expr {[info exists crossing($index,$layer)] ? $crossing($index,$layer) : 0}]
    set tracks [expr {($x1 - $x0) / [[$tech findLayer $layer] getPitchX]}]
    set usable [expr {$tracks * (1.0 - [dict get $adjustments $layer])}]
    append line [format "  %s %d nets, %d tracks, %d after adjustment, %.0f%%" $layer $nets \
      $tracks [expr {int($usable)}] [expr {100.0 * $nets / $usable}]]
  }
  set overflow 0
  foreach {all bx0 by0 bx1 by1} $overflow_boxes {
    if {$bx1 * 1000 > $x0 && $bx0 * 1000 < $x1 && $by1 * 1000 > $y0 && $by0 * 1000 < $y1} {
      incr overflow
    }
  }
  append line "  overflow gcells $overflow"
  lappend report $line
  incr index
}
set file [open $out/gaps.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

set file [open $out/usage.csv w]
puts $file "layer,x,y,nets,tracks"
foreach key [lsort -dictionary [array names usage]] {
  lassign [split $key ,] layer gx gy
  set routing [$tech findLayer $layer]
  if {[$routing getDirection] eq "VERTICAL"} {
    set tracks [expr {$step_x / double([$routing getPitchX])}]
  } else {
    set tracks [expr {$step_y / double([$routing getPitchY])}]
  }
  set adjust [expr {[dict exists $adjustments $layer] ? [dict get $adjustments $layer] : 1.0}]
  puts $file "$layer,[expr {$gx * $step_x}],[expr {$gy * $step_y}],$usage($key),[format %.2f [expr {$tracks * (1.0 - $adjust)}]]"
}
close $file

# outline, macros and cell area for the pictures
set file [open $out/outline.txt w]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [$point getX] [$point getY]
}
puts $file "die $corners"
foreach inst [sram_instances] {
  set box [$inst getBBox]
  regexp {\.u_([a-z_0-9]+)\.u_macro$} [$inst getName] -> label
  puts $file "macro $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $file "gcell $step_x $step_y"
close $file
array unset area
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $step_x * $step_x}],[expr {[$box yMin] / $step_y * $step_y}]
  set area($key) [expr {([info exists area($key)] ? $area($key) : 0.0) + [$box getDX] * 1e-3 * [$box getDY] * 1e-3}]
}
set file [open $out/cells.csv w]
puts $file "x,y,area"
foreach key [lsort -dictionary [array names area]] {
  puts $file "$key,[format %.2f $area($key)]"
}
close $file

# timing on the global routes
estimate_parasitics -global_routing
file delete $out/timing.txt
foreach command {
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_tns -max -digits 3}
  {report_tns -min -digits 3}
  {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 20 -format end}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $out/timing.txt -append $command
}

write_def $out/$design_name.def
