source flow/common.tcl
read_stage $::env(LAST_ECO)
set out $build/final
file mkdir $out

write_db $out/$design_name.odb
write_def $out/$design_name.def
write_verilog $out/$design_name.v
