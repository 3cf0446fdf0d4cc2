source flow/settings.tcl
set_thread_count $threads

proc read_views {} {
  global tech_lef cell_lef sram_lefs libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {stage} {
  global build design_name
  read_views
  read_db $build/$stage/$design_name.odb
}

proc write_stage {stage} {
  global build design_name
  file mkdir $build/$stage
  write_db $build/$stage/$design_name.odb
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# the die outline, macros, placed cells and signal nets of under 40 pins, for flow/units.py
proc write_units_table {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set die {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend die [$point getX] [$point getY]
  }
  puts $out "die $die"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] >= 40} { continue }
    set names {}
    foreach iterm $iterms {
      lappend names [[$iterm getInst] getName]
    }
    puts $out "net [join [lsort -unique $names] { }]"
  }
  close $out
}
