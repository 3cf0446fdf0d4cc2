source flow/common.tcl
source flow/parasitics.tcl
source flow/eco_round.tcl
read_stage route
set block [ord::get_db_block]
source flow/rc.tcl
set out $build/eco
file mkdir $out

# timing on the routed extraction of the route stage, which uses sign-off's extraction rules and
# via resistances, with capacitance scaled for each corner as sign-off times it
read_constraints_routed route
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "routed setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]

# first round: sizing, then capped buffering, then hold
eco_round $out buffers
write_stage eco
