source flow/common.tcl
read_stage groute
set block [ord::get_db_block]
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/conceal_deblock.sdc
set_propagated_clock [all_clocks]
set out $build/route
file mkdir $out

# detailed route, then antenna rounds on the routed wires
set options [list -output_drc $out/drc.rpt -output_maze $out/maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1 -drc_report_iter_step 8]
detailed_route {*}$options
write_db $out/detailed.odb
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$options
  incr round
}
tee -file $out/antenna.txt {check_antennas -verbose}
if {![design_is_routed]} {
  fail "nets left unrouted"
}

# fill; decap cells break M1.b, so plain fill only
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
tee -file $out/check_placement.txt {check_placement -verbose}

write_stage route
