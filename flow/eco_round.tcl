# One routed ECO round on the current database, timed on its routed extraction (read by the caller).
# Repairs change as few cells and wires as they can: sizing comes first and buffering is capped;
# cells that no repair touched are locked while the new and resized cells are legalized, so that
# only those move; only the wires of nets on a new, resized or moved cell are destroyed, and only
# those nets are routed again, incrementally. A clock net keeps its wire unless the round edits it. Antenna repair and detailed routing then repeat until
# no antenna violation is left, at most three times.

# Repair keeps a margin: a pin over this fraction of its own slew or capacitance limit at any corner
# is repaired, and sizes and buffers aim under it. Sign-off found 300.5 fF on a register output
# that the tree trial's rounds had passed, after their last route and antenna diodes.
set eco(margin) 0.9

# clock pins above this slew at the slow corner get a clock buffer (sign-off: 150 ps at typical)
set eco(clock_pin_slew) 0.15
set eco(clock_pin_buffer) sg13g2_buf_4

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}

proc changed_insts {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
      lappend changed $inst
    }
  }
  return $changed
}

# legalize with every untouched cell locked; the locks are lifted afterwards
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
        [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# clock nets on a changed cell whose pin kept its place and shape, as a register resized in place does
proc kept_clock_nets {changed before} {
  set kept [dict create]
  set edited [dict create]
  foreach inst $changed {
    set old [expr {[dict exists $before [$inst getName]] ? [dict get $before [$inst getName]] : ""}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set same 0
      if {$old ne "" && [lrange $old 1 end] eq "[$inst getLocation] [$inst getOrient]"} {
        set pin [[[ord::get_db] findMaster [lindex $old 0]] findMTerm [[$iterm getMTerm] getName]]
        set box [[$iterm getMTerm] getBBox]
        set same [expr {$pin ne "NULL" && [lmap side {xMin yMin xMax yMax} {[$box $side]}] eq \
          [lmap side {xMin yMin xMax yMax} {[[$pin getBBox] $side]}]}]
      }
      dict set [expr {$same ? "kept" : "edited"}] [$net getName] $net
    }
  }
  return [dict filter $kept script {name net} {expr {![dict exists $edited $name]}}]
}

proc destroy_touched_wires {changed kept} {
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $kept [$net getName]]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $touched]
}

# A wire that the detailed router split on an SRAM's edge is read back stopping exactly on the pin's
# outer edge. Where that edge is also a tile edge of the router's first pass, the tile outside the
# macro takes the pin from that end, finds none of its access points, and stops with DRT-1231
# (u_top_chroma A_DIN[3] and A_DIN[4] on release 1.1's routed database, with no cell changed).
# Those wires are destroyed and routed again.
proc destroy_sram_edge_wires {} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set destroyed {}
  foreach inst [sram_instances] {
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      set pin [$iterm getBBox]
      set cut 0
      $paths begin [$net getWire]
      while {!$cut && [$paths getNextPath $path]} {
        while {!$cut && [$paths getNextShape $shape]} {
          set wire [$shape cget -shape]
          if {[$wire isVia]} continue
          set box [$wire getBox]
          if {[$box xMax] < [$pin xMin] || [$box xMin] > [$pin xMax]} continue
          set cut [expr {([$pin yMin] == [$macro yMin] && [$box yMax] == [$pin yMin]) || \
            ([$pin yMax] == [$macro yMax] && [$box yMin] == [$pin yMax])}]
        }
      }
      if {$cut} {
        odb::dbWire_destroy [$net getWire]
        lappend destroyed [$net getName]
      }
    }
  }
  return $destroyed
}

proc routed_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The checks report a pin by its full name, in which brackets of an instance name are literal and
# those of a macro pin name index a bus.
proc pin_named {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
  set port [string range $name [expr {$cut + 1}] end]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  return ""
}

# loads of a driver's net that count towards its fanout: sign-off counts no antenna diode, while
# the timer counts each diode that antenna repair put on the net (on run 5 every fanout miss that
# the second round buffered was a net of eight gates and one or more diodes)
proc antenna_diode {pin} {
  expr {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"}
}
proc fanout_loads {driver} {
  set net [get_nets -of_objects $driver]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![antenna_diode $load]} {
      lappend loads $load
    }
  }
  return [concat $loads [get_ports -quiet -of_objects $net]]
}

# Slew and capacitance are judged at every corner against a fraction of each pin's own limit, and
# fanout against its limit as sign-off counts it. Items are {kind pin limit value}.
proc violations {fraction args} {
  set found {}
  foreach corner {slow fast} {
    tee -quiet -variable report [list report_check_types -max_slew -max_capacitance \
      -max_count 1000000 -digits 4 -corner $corner {*}$args]
    set kind ""
    foreach line [split $report \n] {
      regexp {^max (slew|capacitance)} $line -> kind
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
        continue
      }
      if {$limit > 0 && $value > $fraction * $limit} {
        lappend found [list $kind $pin $limit $value]
      }
    }
  }
  tee -quiet -variable report [list report_check_types -max_fanout -violators {*}$args]
  foreach line [split $report \n] {
    if {[string match {*(VIOLATED)} $line]} {
      set item [list fanout {*}[lrange $line 0 2]]
      set count [llength [fanout_loads [pin_named [lindex $item 1]]]]
      if {$count <= [lindex $item 2]} continue
      lset item 3 $count
      lappend found $item
    }
  }
  return [lsort -unique $found]
}

# the point halfway along a net's routed wire, in the order the router wrote it, or none
proc wire_middle {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set segments {}
  set total 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[[$shape cget -shape] isVia]} continue
      set box [[$shape cget -shape] getBox]
      set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      lappend segments $length [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr total $length
    }
  }
  set reached 0
  foreach {length x y} $segments {
    incr reached $length
    if {2 * $reached >= $total} {
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return ""
}

proc location {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]
}

# kit cells of the same function and lower drive resistance, smallest first
# sta::find_equiv_cells crashes on a cell that has no equivalent (sg13g2_mux4_1 on run 5), so the
# sizes are found by the kit's names, which differ only in the drive suffix.
proc stronger_cells {inst port} {
  global dont_use
  set cell [get_lib_cells -of_objects $inst]
  set library [get_name [get_property $cell library]]
  if {![string match sg13g2_stdcell* $library] || ![regexp {^(.*)_[0-9]+$} [get_name $cell] -> base]} {
    return {}
  }
  set resistance [get_property [get_lib_pins $library/[get_name $cell]/$port] drive_resistance]
  set found {}
  foreach candidate [get_lib_cells -quiet $library/${base}_*] {
    set name [get_name $candidate]
    if {![regexp "^${base}_\[0-9\]+\$" $name]} continue
    if {$name in $dont_use || [get_property $candidate dont_use]} continue
    if {[get_property [get_lib_pins $library/$name/$port] drive_resistance] < 0.9 * $resistance} {
      lappend found [list [get_property $candidate area] $name]
    }
  }
  return [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
}

# the smallest size that brings the driver's net under the margin without a new pin over it on its
# inputs, or none
proc size_driver {driver} {
  global eco
  set inst [get_cells -of_objects $driver]
  set original [get_name [get_lib_cells -of_objects $inst]]
  set net [get_nets -of_objects $driver]
  set inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set input [get_nets -quiet -of_objects $pin]
    if {$input ne ""} {
      lappend inputs $input [lmap item [violations $eco(margin) -net $input] {lrange $item 0 1}]
    }
  }
  foreach size [stronger_cells $inst [get_property $driver lib_pin_name]] {
    replace_cell $inst $size
    set clean [expr {[violations $eco(margin) -net $net] eq ""}]
    foreach {input known} $inputs {
      foreach item [violations $eco(margin) -net $input] {
        if {[lrange $item 0 1] ni $known} {
          set clean 0
        }
      }
    }
    if {$clean} {
      return $size
    }
  }
  replace_cell $inst $original
  return ""
}

# Antenna diodes go with the load nearest to each, so that a buffer that takes a load takes the
# diodes that guard it. Counted as loads of their own, they were taken as the far half of a net:
# on build 4 of release 1.2 an sg13g2_mux4_1 drove one gate 405 um away and two diodes beside it,
# each round's buffer took one diode and left the gate on the driver's wire, and the final stage
# failed on 323 fF against the 300 fF limit. Returns the gates and a dict from each gate's name to
# its diodes.
proc split_diodes {loads} {
  set gates {}
  set diodes {}
  foreach load $loads {
    if {[antenna_diode $load]} {
      lappend diodes $load
    } else {
      lappend gates $load
    }
  }
  set guards [dict create]
  foreach diode $diodes {
    lassign [location $diode] x y
    set owner ""
    set nearest 1e30
    foreach gate $gates {
      lassign [location $gate] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$distance < $nearest} {
        set owner $gate
        set nearest $distance
      }
    }
    if {$owner ne ""} {
      dict lappend guards [get_full_name $owner] $diode
    }
  }
  list $gates $guards
}

# the gates with the diodes that guard them
proc with_diodes {gates guards} {
  set pins $gates
  foreach gate $gates {
    set name [get_full_name $gate]
    if {[dict exists $guards $name]} {
      lappend pins {*}[dict get $guards $name]
    }
  }
  return $pins
}

# gates sorted from the farthest to the nearest to a pin
proc farthest_first {pin gates} {
  lassign [location $pin] x y
  set distances {}
  foreach gate $gates {
    lassign [location $gate] gate_x gate_y
    lappend distances [list [expr {abs($gate_x - $x) + abs($gate_y - $y)}] $gate]
  }
  lmap pair [lsort -real -decreasing -index 0 $distances] {lindex $pair 1}
}

# A net that no size clears gets a buffer: for the driver's own limit, at the farther half of the
# gates; at the cluster of gates over their slew limit, taking those; and for fanout, at the gates
# farthest from the driver, taking as many as the excess needs. Each buffer takes the diodes of its
# gates. Returns the number of buffers.
proc buffer_net {driver items} {
  set net [get_nets -of_objects $driver]
  lassign [split_diodes [get_pins -of_objects $net -filter "direction == input"]] gates guards
  if {![llength $gates]} {
    return 0
  }
  set kinds [lmap item $items {lindex $item 0}]
  set names {-buffer_name eco_buffer -net_name eco_net}
  if {"fanout" in $kinds} {
    set item [lindex $items [lsearch -exact $kinds fanout]]
    set limit [expr {int([lindex $item 2])}]
    set excess [expr {int([lindex $item 3]) - $limit}]
    set loads [farthest_first $driver $gates]
    set count 0
    while {$excess > 0} {
      set group [lrange $loads 0 [expr {min($excess, $limit - 1)}]]
      set loads [lrange $loads [llength $group] end]
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [with_diodes $group $guards] \
        -location [location $group] {*}$names
      incr excess [expr {1 - [llength $group]}]
      incr count
    }
    return $count
  }
  set pins [lsort -unique [lmap item $items {pin_named [lindex $item 1]}]]
  # A driver over its own margin that no size clears keeps the nearer half of its gates, and a
  # buffer halfway along the routed wire takes the rest. The nets
  # over the margin on release 1.1 cross an SRAM strip, where the route detours round the strip's
  # end, and a buffer placed at the far loads left the whole detour on the driver's net (3.08 ns at
  # the buffer's input). insert_buffer without load pins legalizes the whole design when it places
  # the buffer.
  if {[lsearch -exact $pins $driver] >= 0} {
    set loads [farthest_first $driver $gates]
    set far [lrange $loads 0 [expr {max(1, [llength $loads] / 2) - 1}]]
    set place [wire_middle [sta::sta_to_db_net $net]]
    if {$place eq ""} {
      lassign [location $driver] x y
      lassign [location $far] far_x far_y
      set place [list [expr {($x + $far_x) / 2.0}] [expr {($y + $far_y) / 2.0}]]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [with_diodes $far $guards] -location $place {*}$names
  } else {
    # a diode over its slew limit stands for the gate that it guards
    set slow {}
    foreach pin $pins {
      if {$pin eq ""} continue
      if {![antenna_diode $pin]} {
        lappend slow $pin
        continue
      }
      dict for {name diodes} $guards {
        if {$pin in $diodes} {
          lappend slow [pin_named $name]
        }
      }
    }
    set slow [lsort -unique $slow]
    if {![llength $slow]} {
      return 0
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [with_diodes $slow $guards] \
      -location [location $slow] {*}$names
  }
  return 1
}

# Clock pins over the clock slew budget get a clock buffer beside them, fed from their own net.
# Sign-off holds clock pins to 150 ps at the typical corner; a pin's slew at the slow corner is never
# below its typical slew, so the pins are judged at the slow corner against that figure. On run 5 a
# level-9 net of the tree, south of the S1 row, reached two registers in the S1 write gap over
# 2,375 um of detoured wire, and they saw 677 ps (570 ps at the typical corner).
proc clock_pin_repair {record} {
  global eco
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $eco(clock_pin_slew)} continue
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] $pin
    puts $record [format "clock pin %s: %.3f ns" [get_full_name $pin] $slew]
  }
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} $nets {
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell $eco(clock_pin_buffer) -net [get_nets $name] -load_pins $pins \
      -location [location $pins] -buffer_name eco_clkbuf -net_name eco_clknet
    # the new net is a clock net, as the tree's own nets are
    foreach inst [lrange [$block getInsts] $before end] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
    incr count
  }
  puts $record "clock pin buffers: $count"
}

# SRAM clock buffers and the macros that each drives
proc sram_clock_drivers {} {
  set drivers [dict create]
  foreach inst [sram_instances] {
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend drivers [[$iterm getInst] getName] $inst
      }
    }
  }
  return $drivers
}

# worst setup or hold slack at the pins of these macros
proc macro_slack {macros} {
  set worst 1e9
  foreach inst $macros {
    foreach pin [get_pins -quiet [$inst getName]/*] {
      foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# mode: "buffers" allows a capped number of new buffers for setup and hold, "sizing" only resizes
# for setup and adds hold buffers
proc eco_round {out mode {previous ""}} {
  global eco libs
  set record [open $out/round.txt w]
  puts $record [format "before: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  remove_fillers
  set before [snapshot]
  set routed [routed_nets]
  set count_before [llength [[ord::get_db_block] getInsts]]

  # SRAM clock branches
  # The tree stage sets each macro's clock buffer, and the electrical repair leaves clock nets
  # alone. The first round resizes a buffer only where the macro's pins have negative setup or hold
  # slack, taking the size with the best slack there (the largest within 0.02 ns of the best). A
  # new size moves the buffer's pins, so the long wire that feeds it is routed again and its delay
  # changes with the new route (0.6 ns on run 5). The next round therefore times each new size on
  # its own extraction against the slack recorded here, and restores the old size where the macro
  # is worse.
  set branch_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized_branches 0
  set restored_branches 0
  if {$previous ne "" && [file readable $previous/sram_clock.txt]} {
    set trial [open $previous/sram_clock.txt]
    foreach line [split [read $trial] \n] {
      if {[llength $line] != 4} continue
      lassign $line name original size recorded
      set driver [[ord::get_db_block] findInst $name]
      set macros [dict get [sram_clock_drivers] $name]
      set slack [macro_slack $macros]
      if {$slack < $recorded} {
        $driver swapMaster [[ord::get_db] findMaster $original]
        incr restored_branches
        set decision "restored to $original"
      } else {
        set decision "kept"
      }
      puts $record [format "SRAM clock buffer %s: %s on its own route, worst slack at the macro %.3f ns against %.3f ns with %s, %s" \
        $name $size $slack $recorded $original $decision]
    }
    close $trial
  }
  set trial [open $out/sram_clock.txt w]
  if {$mode eq "buffers"} {
    dict for {name macros} [sram_clock_drivers] {
      set driver [[ord::get_db_block] findInst $name]
      set original [[$driver getMaster] getName]
      set before_slack [macro_slack $macros]
      if {$before_slack >= 0} continue
      set scores {}
      foreach size $branch_sizes {
        $driver swapMaster [[ord::get_db] findMaster $size]
        lappend scores [macro_slack $macros]
      }
      set top [tcl::mathfunc::max {*}$scores]
      set best $original
      set best_score $before_slack
      foreach size $branch_sizes score $scores {
        if {$score >= $top - 0.02} {
          set best $size
          set best_score $score
        }
      }
      $driver swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        incr resized_branches
        puts $trial [list $name $original $best $before_slack]
        puts $record [format "SRAM clock buffer %s: %s to %s, worst slack at the macro %.3f ns, %.3f ns before" \
          $name $original $best $best_score $before_slack]
      }
    }
  }
  close $trial
  puts $record "SRAM clock buffers resized: $resized_branches, restored: $restored_branches"

  # slew, capacitance and fanout
  # repair_design judges a net by its own wire estimate, which on run 4 put every net that the
  # extraction showed over its limit under it, and so it repaired none of them. The violations
  # are therefore taken from the extracted timing and repaired here, sizing before buffering.
  # scan_en and test_mode are constant under the functional case analysis, and the checks skip
  # constant nets, so they are freed for this repair as in placement.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set drivers [dict create]
  set items [dict create]
  foreach item [violations $eco(margin)] {
    set pin [pin_named [lindex $item 1]]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [sta::is_clock $driver]} continue
    set name [get_full_name $driver]
    dict set drivers $name $driver
    dict lappend items $name $item
  }
  set resized 0
  set unsized {}
  dict for {name driver} $drivers {
    set size [size_driver $driver]
    if {$size ne ""} {
      incr resized
      puts $record "$name: $size"
    } else {
      lappend unsized $name
    }
  }

  # The sizes above are tried before the incremental global route starts, because it marks the
  # nets of every cell that it sees swapped, and repair_timing then drops the wires of all marked
  # nets, even where the cell went back to its old size. The chosen sizes are set aside and set
  # again once it runs.
  set sized {}
  foreach inst [changed_insts $before] {
    lappend sized $inst [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]]
  }
  foreach {layer adjustment} {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # The incremental global route destroys the wires of every net on a cell that is swapped while it
  # runs, the clock net of a register resized in place too. The clock wires are therefore held apart
  # until it ends, and only the clock nets that the round edits lose theirs.
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      lappend held [$net getName] $wire
    }
  }
  foreach {inst master} $sized {
    $inst swapMaster $master
  }
  clock_pin_repair $record

  # buffers where no size clears the net
  set buffers 0
  foreach name $unsized {
    set count [buffer_net [pin_named $name] [dict get $items $name]]
    incr buffers $count
    puts $record "$name: $count buffers"
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts $record "electrical repair: [dict size $drivers] nets, $resized drivers resized, $buffers buffers"
  repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  # the resizer stops with RSZ-0060 at the buffer cap; the round goes on with what it inserted
  if {$mode eq "buffers"} {
    if {[catch {repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -skip_gate_cloning \
          -max_buffer_percent $eco(max_buffer_percent)} message]} {
      puts $record "setup buffering stopped: $message"
    }
  }
  if {[catch {repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(max_buffer_percent)} message]} {
    puts $record "hold repair stopped: $message"
  }
  foreach item [violations $eco(margin)] {
    puts $record "left on the extraction: [lrange $item 0 1]"
  }
  legalize_changed $before
  set changed [changed_insts $before]
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]

  # Most nets lose their wires before this point: insert_buffer drops the wire of the net that it
  # splits, and repair_timing drops those of every net that the incremental global route marked.
  # The nets without wires are therefore counted against the routed set from before the repairs.
  set kept [kept_clock_nets $changed $before]
  set touched [destroy_touched_wires $changed $kept]
  set edited 0
  foreach {name wire} $held {
    if {$name in $touched} {
      odb::dbWire_destroy $wire
      incr edited
    }
  }
  set unrouted {}
  foreach name $routed {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || ([$net getWire] eq "NULL" && ![dict exists $held $name])} {
      lappend unrouted $name
    }
  }
  set elsewhere {}
  foreach name $unrouted {
    if {$name ni $touched} {
      lappend elsewhere $name
    }
  }
  puts $record "changed cells [llength $changed] (net count of instances +$added), wires destroyed on [llength $unrouted] nets, [llength $elsewhere] of them on no changed cell"
  foreach name $elsewhere {
    puts $record "  unrouted without a changed cell: $name"
  }
  foreach {name wire} $held {
    set net [[ord::get_db_block] findNet $name]
    if {$name in $touched} continue
    if {$net ne "NULL"} {
      $wire attach $net
    } else {
      odb::dbWire_destroy $wire
    }
  }
  puts $record "clock nets routed again: $edited, of [expr {[llength $held] / 2}]"
  set cut [destroy_sram_edge_wires]
  puts $record "SRAM pin wires cut on the macro edge, destroyed: [llength $cut] [join $cut]"
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/drc.rpt
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    # the diodes' incremental global route would otherwise mark the guides congested again, and the
    # detailed router refuses them (DRT-0352), as the round's own global route allows congestion
    repair_antennas -ratio_margin 10 -allow_congestion
    detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/drc_antenna_$rounds.rpt
    incr rounds
  }
  puts $record "antenna rounds $rounds"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  tee -file $out/antenna.txt {check_antennas -verbose}
  close $record
  if {![design_is_routed]} {
    fail "nets left unrouted after the ECO round ($out/round.txt)"
  }
}
