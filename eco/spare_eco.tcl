set out $build/$stage
file mkdir $out
read_db $input
set block [ord::get_db_block]
source flow/rc.tcl
set report [open $out/$report_name w]

proc say {line} {
  global report
  puts $line
  puts $report $line
  flush $report
}

proc stop {message} {
  say "FAIL: $message"
  exit 1
}

say "input $input"
if {$route && ![design_is_routed]} {
  stop "$input is not routed"
}

# registers by RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
    dict set registers [regsub {\$.*$} [string map {\\ ""} $name] ""] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    stop "no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the driving gate of a net, looking through the buffers that timing repair inserted
proc logic_driver {net} {
  set iterm [driver $net]
  while {$iterm ne "" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set iterm [driver [pin_net [$iterm getInst] A]]
  }
  return $iterm
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  return [clock_root [pin_net $inst $input]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# free spares
# A spare gate is free while each of its inputs is on its own tie net (scan pins aside) and its
# outputs load nothing but the scan chain.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match sg13g2_tie* $master]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE} && [$net getName] ni [list ${name}_low ${name}_high]} {
      set used 1
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
          set used 1
        }
      }
    }
  }
  if {$used} {
    continue
  }
  set clock ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [clock_root [pin_net $inst CLK]]
  }
  dict lappend free "$master $clock" $inst
}

# the mean position of registers, or a point given as {x y} in database units
proc centroid {anchors} {
  set xs 0
  set ys 0
  foreach anchor $anchors {
    if {[llength $anchor] == 2} {
      lassign $anchor x y
    } else {
      lassign [center [register $anchor]] x y
    }
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $anchors]}] [expr {$ys / [llength $anchors]}]]
}

proc take_spare {master clock anchors} {
  global free
  lassign [centroid $anchors] x y
  set key "$master $clock"
  set best ""
  set best_distance 0
  if {[dict exists $free $key]} {
    foreach inst [dict get $free $key] {
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    stop "no free $master on '$clock'"
  }
  dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $best]
  return [list $best [expr {$best_distance / 1000.0}]]
}

# every net whose terminals change, for rerouting
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# input pins that the changes moved onto another net
set change_loads {}

proc reconnect {iterm net} {
  global change_loads
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  lappend change_loads $iterm
}

# spares taken by every change, and their outputs, made into nets when first read
set taken_spares {}
set outputs [dict create]

proc output_net {label} {
  global block outputs net_prefix
  if {![dict exists $outputs $label]} {
    stop "net $label is read but nothing drives it"
  }
  set iterm [dict get $outputs $label]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${net_prefix}_$label]
    $iterm connect $net
    touch $net
  }
  return $net
}

# sources: q:REG, d:REG and reset:REG are a register's output, present D net and reset net; a name
# from found is a net located by structure; any other word is the output of a spare of the change
proc source_net {source} {
  global found d_nets
  switch -glob $source {
    q:* { return [pin_net [register [string range $source 2 end]] Q] }
    d:* { return [dict get $d_nets $source] }
    reset:* { return [pin_net [register [string range $source 6 end]] RESET_B] }
  }
  if {[dict exists $found $source]} {
    return [dict get $found $source]
  }
  return [output_net $source]
}

# Fanout as sign-off counts it: Liberty's limit of 8, antenna diodes aside. A net that a change loads
# beyond it hands the change's loads, and as many of its other loads nearest to them as it must, to
# a spare buffer beside them. On run 5, four driver pins reached 9 or 10 without this.
set fanout_limit 8
set fanout_buffers 0

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [master_of $iterm] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc repair_fanout {title} {
  global touched fanout_limit change_loads fanout_buffers block net_prefix
  say "\n$title: fanout"
  set repaired 0
  foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set loads [net_loads $net]
    set excess [expr {[llength $loads] - $fanout_limit}]
    if {$excess <= 0} continue
    # the buffer takes one load more than the excess, since its own input joins the net
    set mine {}
    set others {}
    foreach load $loads {
      if {[lsearch -exact $change_loads $load] >= 0} {
        lappend mine $load
      }
    }
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $loads $iterm] >= 0 && [lsearch -exact $mine $iterm] < 0} {
        lappend others $iterm
      }
    }
    if {$mine eq ""} {
      stop "$name has $excess loads over the limit and none from a change"
    }
    set moving [lrange $mine 0 $excess]
    lassign [centroid [lmap load $moving {center [$load getInst]}]] x y
    set distances {}
    foreach load $others {
      lassign [center [$load getInst]] lx ly
      lappend distances [list [expr {abs($lx - $x) + abs($ly - $y)}] $load]
    }
    foreach pair [lsort -integer -index 0 $distances] {
      if {[llength $moving] > $excess} break
      lappend moving [lindex $pair 1]
    }
    if {[llength $moving] <= $excess} {
      stop "$name has $excess loads over the limit and too few to move"
    }
    lassign [take_spare sg13g2_buf_1 "" [list [centroid [lmap load $moving {center [$load getInst]}]]]] buffer distance
    set output [odb::dbNet_create $block a1_fanout_$fanout_buffers]
    touch $output
    reconnect [$buffer findITerm A] $net
    [$buffer findITerm X] connect $output
    foreach load $moving {
      reconnect $load $output
    }
    incr fanout_buffers
    incr repaired
    lassign [$buffer getLocation] bx by
    say [format "  %s: %d loads, over by %d; spare %s at %.2f %.2f takes %d of them" $name [llength $loads] \
      $excess [$buffer getName] [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [llength $moving]]
  }
  say "  nets over the fanout limit given a spare buffer: $repaired"
  set cells [expr {$::change_cells + $repaired}]
  say "  spare cells of the change with its fanout buffers: $cells (limit 30)"
  if {$cells > 30} {
    stop "$title uses $cells spare cells"
  }
}

# map one change onto spares
# An entry is master, output label, registers that place it, input pins and their sources, the
# register whose D pin takes the output, and the clock of a flop. A flop gives its Q as the label
# and Q_N as label_n. Inputs left out of the list stay on the spare's own tie net. D nets are read
# before any register is rewired, and all spares are taken before any is connected, so a flop can
# feed itself.
proc map_change {title entries} {
  global d_nets outputs block taken_spares
  foreach entry $entries {
    foreach {pin source} [lindex $entry 3] {
      if {[string match d:* $source] && ![dict exists $d_nets $source]} {
        dict set d_nets $source [pin_net [register [string range $source 2 end]] D]
      }
    }
  }

  set taken {}
  foreach entry $entries {
    lassign $entry master label anchors connections sink clock
    lassign [take_spare sg13g2_$master $clock $anchors] inst distance
    lappend taken [list $inst $distance]
    lappend taken_spares $inst
    if {[string match sdf* $master]} {
      dict set outputs $label [$inst findITerm Q]
      dict set outputs ${label}_n [$inst findITerm Q_N]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set outputs $label $iterm
        }
      }
    }
  }

  say "\n$title"
  say [format "  %-9s %-20s %-30s %-18s %s" cell output spare "location (um)" "distance (um)"]
  set cells 0
  foreach entry $entries spare $taken {
    lassign $entry master label anchors connections sink clock
    lassign $spare inst distance
    set name [$inst getName]
    foreach {pin source} $connections {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      if {$tie eq "NULL" || [$tie getName] ni [list ${name}_low ${name}_high]} {
        stop "$name/$pin is not on its own tie net"
      }
      reconnect $iterm [source_net $source]
    }
    if {$sink ne ""} {
      reconnect [[register $sink] findITerm D] [output_net $label]
    }
    incr cells
    lassign [$inst getLocation] x y
    set where [format "%.2f %.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {$clock ne ""} {
      append name " ($clock)"
    }
    say [format "  %-9s %-20s %-30s %-18s %.1f" [regsub {_1$} $master ""] $label $name $where $distance]
  }
  say "  spare cells used: $cells (limit 30)"
  if {$cells > 30} {
    stop "$title uses $cells spare cells"
  }
  set ::change_cells $cells
}


# The loads of a net, antenna diodes too, move to the output of a spare of the change, apart from
# the change's own spare inputs, so that the spares are spliced in behind the net's driver.
proc move_loads {source label} {
  global taken_spares
  set net [source_net $source]
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $taken_spares [$iterm getInst]] >= 0} {
      continue
    }
    reconnect $iterm [output_net $label]
    incr moved
  }
  if {[llength [$net getBTerms]]} {
    stop "[$net getName] drives a port"
  }
  say "  $moved loads of [$net getName] moved to $label"
}

proc same_signal {net other} {
  return [expr {[logic_driver $net] eq [logic_driver $other]}]
}

# no cell added, removed, moved or resized
proc compare_cells {when} {
  global block before
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      say "added: $name"
      incr changed
    } elseif {[dict get $before $name] ne [cell_state $inst]} {
      say "moved or resized: $name"
      incr changed
    }
  }
  set count [llength [$block getInsts]]
  say "instances $when: [dict size $before] before, $count after, $changed added, moved or resized"
  if {$changed || $count != [dict size $before]} {
    stop "the cells changed"
  }
}

set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set started [clock seconds]
if {$route} {
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

set d_nets [dict create]
set found [dict create]
