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
