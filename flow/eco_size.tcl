source flow/common.tcl
source flow/parasitics.tcl
source flow/eco_round.tcl
read_stage eco
set block [ord::get_db_block]
source flow/rc.tcl
set out $build/eco_size
file mkdir $out

# timing on the extraction of the first ECO round
read_constraints_routed eco
puts [format "routed setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# second round: the first round's SRAM clock sizes on their own routes, then what it left, by
# sizing, and hold
eco_round $out sizing $build/eco
write_stage eco_size
