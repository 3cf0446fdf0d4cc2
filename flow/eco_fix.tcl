source flow/common.tcl
source flow/parasitics.tcl
source flow/eco_round.tcl
read_stage eco_size
set block [ord::get_db_block]
source flow/rc.tcl
set out $build/eco_fix
file mkdir $out

# timing on the extraction of the second ECO round
read_constraints_routed eco_size
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "routed setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]

# last round
# The second round's detailed route and antenna diodes come after its repairs, and on run 3 they
# left one register output at 381 fF against the 300 fF limit. A third round of the same kind runs
# only when the routed extraction still shows a violation, so a clean database passes unchanged.
set left [violations]
foreach item $left {
  puts "left by the second round: [lrange $item 0 1]"
}
if {[llength $left] || $setup < 0 || $hold < 0} {
  eco_round $out sizing
} else {
  puts "nothing left to repair"
}
write_stage eco_fix
