source flow/common.tcl
set stage $::env(STAGE)
read_stage $stage
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/conceal_deblock.sdc
set_propagated_clock [all_clocks]
set out $build/$stage

# this session writes no database, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/$design_name.spef

# the extraction is bound to its own process corner, so each timing corner reads it back
foreach corner {slow fast} {
  read_spef -corner $corner $out/$design_name.spef
}

file delete $out/timing.txt
foreach command {
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_tns -max -digits 3}
  {report_tns -min -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 20 -format end}
  {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3}
} {
  tee -file $out/timing.txt -append $command
}
