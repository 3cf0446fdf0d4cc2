# Writes $build/$STAGE/units.txt for flow/unit_picture.py (see write_units_table).
source flow/common.tcl
set stage $::env(STAGE)
read_stage $stage
write_units_table $build/$stage/units.txt
