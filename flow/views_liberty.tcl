source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
set out $::env(VIEWS)

set libs(typical) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend libs(typical) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set library_name [dict get {
  slow conceal_deblock_slow_1p08V_125C
  typical conceal_deblock_typ_1p20V_25C
  fast conceal_deblock_fast_1p32V_m40C
} $corner]

# With more than one corner loaded, write_timing_model gives every view the slow corner's
# clock-to-output, so each corner has a session of its own.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $build/$stage/$design_name.odb

# The constraints are the functional ones as written on this database, less set_driving_cell,
# because write_timing_model adds the port's driving cell into every arc.
read_spef $out/$design_name.$corner.spef
read_sdc $out/$design_name.liberty.sdc
read_spef $out/$design_name.$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set lib $out/$design_name.$corner.lib
write_timing_model -library_name $library_name -cell_name $design_name $lib

# supply pins
# write_timing_model lists VDD and VSS as plain inputs, which a chip netlist without supply ports
# leaves unconnected, so they are rewritten as supply pins with their voltages.
set in [open $lib]
set text [read $in]
close $in
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  fail "no nominal voltage in $lib"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set kind primary_power; set level $voltage }
    GROUND { set kind primary_ground; set level 0.0 }
    default { continue }
  }
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    fail "supply pin $name not found as an input in $lib"
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {\n(\s*nom_process)} $text "\n$maps\\1" text
set lib_out [open $lib w]
puts -nonewline $lib_out $text
close $lib_out
