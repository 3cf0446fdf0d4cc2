source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
if {![file readable $build/$stage/$design_name.odb]} {
  fail "no database at $build/$stage/$design_name.odb"
}
read_stage $stage
source flow/rc.tcl
source flow/parasitics.tcl
read_constraints_routed $stage

# Margins that every SRAM path keeps when its branch moves. A branch that moves earlier takes its
# advance from the input paths and gives it to the read paths, and the reverse for hold.
set setup_margin 0.15
set hold_margin 0.05

lassign [::clock_arrival::measure clk] name latencies means
if {![dict size $means]} {
  fail "clk reaches no register through a propagated clock"
}
foreach corner {slow fast} {
  set register_mean($corner) [expr {[dict get $means $corner] * 1e9}]
}

proc worst_path {corner delay args} {
  return [lindex [find_timing_paths {*}$args -path_delay $delay -corner $corner -sort_by_slack] 0]
}

proc point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# dbWire getLength comes back as an unwrapped pointer in Tcl, so the segments are summed here
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  set length 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        set length [expr {$length + max([$box getDX], [$box getDY])}]
      }
    }
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a path's delay from the launch clock pin split into logic, buffers and wire, the distance that it
# travels against the distance from its register to the pin, and its longest net
proc path_anatomy {path_end corner} {
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  set end [get_property [lindex $points end] pin]
  if {[$start is_top_level_port]} {
    set previous [get_property [lindex $points 0] arrival]
  } else {
    set launch_pin [sta::find_pin "[get_full_name [get_cell -of_objects $start]]/CLK"]
    set launch [dict get [::clock_arrival::edges [lindex [$launch_pin vertices] 0] rise max] [list clk $corner rise]]
    set previous [expr {$launch * 1e9}]
  }
  set logic 0.0
  set buffers 0.0
  set wires 0.0
  set logic_count -1
  set buffer_count 0
  set travel 0.0
  set longest {}
  set driver $start
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin direction] eq "output"} {
      set master [get_property [get_cell -of_objects $pin] ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set buffers [expr {$buffers + $step}]
        incr buffer_count
      } else {
        set logic [expr {$logic + $step}]
        incr logic_count
      }
      set driver $pin
      continue
    }
    set wires [expr {$wires + $step}]
    set leg [distance [point $driver] [point $pin]]
    set travel [expr {$travel + $leg}]
    set net [[sta::sta_to_db_pin $driver] getNet]
    set length [routed_length $net]
    if {![llength $longest] || $length > [lindex $longest 1]} {
      set longest [list [$net getName] $length $leg $step]
    }
  }
  set total [expr {$logic + $buffers + $wires}]
  return [format "%.2f ns: register and %d cells %.2f, %d buffers %.2f, wire %.2f ns; travels %.0f um for %.0f um, last driver %.0f um away; longest net %s, %.0f um routed for %.0f um, %.2f ns" \
    $total $logic_count $logic $buffer_count $buffers $wires $travel [distance [point $start] [point $end]] \
    [distance [point $driver] [point $end]] {*}$longest]
}

# worst paths of each port at both corners
set report {}
set failures {}
set input_setup {}
foreach inst [sram_instances] {
  set macro [$inst getName]
  set ports [expr {[$inst findITerm B_CLK] eq "NULL" ? {A} : {A B}}]
  foreach corner {slow fast} {
    set bounds($macro,$corner) {}
  }
  foreach port $ports {
    set inputs [get_pins -quiet [lmap pattern {ADDR* DIN* BM* WEN MEN REN} {string cat $macro / $port _ $pattern}]]
    set outputs [get_pins -quiet $macro/${port}_DOUT*]
    set clock_pin [sta::find_pin $macro/${port}_CLK]
    foreach corner {slow fast} {
      set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
      if {![dict exists $times clk $corner]} {
        lappend failures "$macro/${port}_CLK has no clock"
        continue
      }
      set advance [expr {$register_mean($corner) - [dict get $times clk $corner] * 1e9}]
      set advances($macro,$port,$corner) $advance
      set line [format "%-40s %s %-4s advance %.3f" $macro $port $corner $advance]
      set paths {}
      foreach {kind delay through sign margin} [list \
        input_setup max -to -1 $setup_margin \
        read_setup max -through 1 $setup_margin \
        input_hold min -to 1 $hold_margin \
        read_hold min -through -1 $hold_margin] {
        set kind_pins [expr {[string match input_* $kind] ? $inputs : $outputs}]
        set path_end [expr {[llength $kind_pins] ? [worst_path $corner $delay $through $kind_pins] : {}}]
        if {$path_end eq ""} {
          append line [format "  %s none" $kind]
          continue
        }
        set slack [get_property $path_end slack]
        append line [format "  %s %+.3f" $kind $slack]
        lappend paths [format "    %-11s %+.3f  %s to %s" $kind $slack \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        # the bound on this port's own advance
        set bound [expr {$advance - $sign * ($slack - $margin)}]
        lappend bounds($macro,$corner) [expr {$sign > 0 ? "low" : "high"}] $bound $kind $port
        # path ends are freed by the next search, so the path is taken apart here
        if {$kind eq "input_setup" && $corner eq "slow"} {
          lappend input_setup [list $slack $macro $port [path_anatomy $path_end slow] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
      }
      lappend report $line {*}$paths
    }
  }
  if {![llength $bounds($macro,slow)]} {
    lappend failures "$macro has no timed path at its inputs or outputs"
  }
}

# window of advance that keeps every path at its margin, on port A's clock pin
lappend report "" [format "window of advance, %.2f ns setup and %.2f ns hold margin" $setup_margin $hold_margin]
foreach inst [sram_instances] {
  set macro [$inst getName]
  set line [format "%-40s" $macro]
  foreach corner {slow fast} {
    if {![info exists advances($macro,A,$corner)]} continue
    set low -1e9
    set high 1e9
    set low_by -
    set high_by -
    foreach {side bound kind port} $bounds($macro,$corner) {
      set bound [expr {$bound + $advances($macro,A,$corner) - $advances($macro,$port,$corner)}]
      if {$side eq "low" && $bound > $low} {
        set low $bound
        set low_by $port.$kind
      }
      if {$side eq "high" && $bound < $high} {
        set high $bound
        set high_by $port.$kind
      }
    }
    append line [format "  %s %.3f (%s) to %.3f (%s), at %.3f" $corner $low $low_by $high $high_by $advances($macro,A,$corner)]
    if {$low > $high} {
      lappend failures [format "%s leaves no advance at the %s corner (%.3f to %.3f ns)" $macro $corner $low $high]
    }
  }
  lappend report $line
}

# the worst input setup path of each macro at the slow corner
lappend report "" "input setup paths, slow corner, from the launch clock pin"
foreach entry [lsort -real -index 0 $input_setup] {
  lassign $entry slack macro port anatomy startpoint endpoint
  lappend report [format "%+.3f %s %s  %s" $slack $macro $port $anatomy] "       $startpoint to $endpoint"
}

set text [join [concat $report [lmap failure $failures {string cat "FAIL: " $failure}]] \n]
puts $text
set file [open $build/$stage/sram_paths.txt w]
puts $file $text
close $file
if {[llength $failures]} {
  exit 1
}
