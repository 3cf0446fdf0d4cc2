source flow/common.tcl
source flow/parasitics.tcl
set stage $::env(STAGE)
read_stage $stage
source flow/rc.tcl
set out $build/$stage

extract_corners $stage
read_constraints_routed $stage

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
