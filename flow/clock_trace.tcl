source flow/common.tcl
set stage $::env(STAGE)
if {![file readable $build/$stage/$design_name.odb]} {
  fail "no database at $build/$stage/$design_name.odb"
}
read_stage $stage
set block [ord::get_db_block]
source flow/rc.tcl

# timing as the clock report takes it: extraction on routed stages, the clock nets' global routes at
# the tree stage, the placement estimate before
source flow/parasitics.tcl
if {[file readable [spef_path $stage slow]]} {
  read_constraints_routed $stage
} else {
  set estimate -placement
  if {$stage eq "cts"} {
    set routes $build/cts/clock_routes.segs
    if {![file readable $routes]} {
      fail "no clock routes at $routes"
    }
    read_global_route_segments $routes
    clock_via_resistance
    set estimate -global_routing
  }
  estimate_parasitics $estimate
  set ::clock_tree_built 1
  read_sdc constraints/conceal_deblock.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
}
sta::worst_slack_cmd max

set out [expr {[info exists ::env(TRACE_OUT)] ? $::env(TRACE_OUT) : "$build/clock_trace"}]
file mkdir $out
set file [open $out/[string map {/ _} $stage].trace w]

# register arrivals
lassign [::clock_arrival::measure clk] name latencies means
dict for {pin corners} $latencies {
  puts $file [format "register %s %.5f %.5f" [get_full_name $pin] \
    [expr {[dict get $corners slow] * 1e9}] [expr {[dict get $corners fast] * 1e9}]]
}

proc pin_line {name} {
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    return "pin $name - - -"
  }
  set slew [get_property $pin slew_max]
  return [format "pin %s %.5f %.5f %s" $name [expr {[dict get $times clk slow] * 1e9}] \
    [expr {[dict get $times clk fast] * 1e9}] $slew]
}

# Routed length by layer (um) and via cuts by cut layer. A via switches the path to the via's other layer.
proc routed_wire {net} {
  set found [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op <= 2} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == 4 || $op == 5} {
      set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        dict incr found $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 7 ? [$decoder getTechVia] : [[$decoder getVia] getTechVia]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          dict incr found [[$box getTechLayer] getName]
        }
      }
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  return [dict map {key value} $found {
    expr {[string match Metal* $key] || [string match TopMetal* $key] ? [ord::dbu_to_microns $value] : $value}
  }]
}

# clock tree of clk, through buffers and clock gates
set nets [list [[$block findBTerm clk] getNet]]
puts $file [format "pin clk 0 0 -"]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set driver "clk"
  set driver_master port
  set box [[$block findBTerm clk] getBBox]
  set driver_point [list [$box xCenter] [$box yCenter]]
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] placed x y
    if {!$placed} {
      set x [lindex [$inst getLocation] 0]
      set y [lindex [$inst getLocation] 1]
    }
    if {[$iterm isOutputSignal]} {
      set driver $name
      set driver_master [[$inst getMaster] getName]
      set driver_point [list $x $y]
      continue
    }
    set master [[$inst getMaster] getName]
    lappend loads [format "load %s %s %s %.2f %.2f" [$net getName] $name $master \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
  set sta_net [sta::find_net [$net getName]]
  set caps {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend caps [format %.3f [expr {[$sta_net wire_capacitance $scene max] * 1e15}]] \
      [format %.3f [expr {[$sta_net pin_capacitance $scene max] * 1e15}]]
  }
  set routed [lmap {key value} [routed_wire $net] {string cat $key = $value}]
  puts $file [format "net %s %s %s %.2f %.2f %s %s" [$net getName] $driver $driver_master \
    [ord::dbu_to_microns [lindex $driver_point 0]] [ord::dbu_to_microns [lindex $driver_point 1]] \
    [join $caps " "] [join $routed " "]]
  if {$driver ne "clk"} {
    puts $file [pin_line $driver]
  }
  foreach line $loads {
    puts $file $line
    puts $file [pin_line [lindex $line 2]]
  }
}
close $file
puts "clock trace of $stage: [dict size $latencies] registers, written to $out"
