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

# clock pins over the slew budget, in local groups
# The rounds' own repair gives each clock net one buffer at the middle of its slow pins. Where those
# pins lie far apart, as beside the S1 gaps on run 3, the buffer's net was as slow as the one it
# split (u_temporal_conceal.ctx_top_vec[91] at 0.228 ns behind a buffer 140 um away, and sign-off
# found 4 clock pins over 150 ps at typical). Here each group of slow pins within 20 um of its first
# pin, at most 8, gets a buffer of its own beside it.
set eco(clock_pin_reach) 20.0
proc clock_pin_repair {record} {
  global eco
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $eco(clock_pin_slew)} continue
    puts $record [format "clock pin %s: %.3f ns" [get_full_name $pin] $slew]
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [location [list $pin]] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_net group_x group_y pins
      if {$group_net eq $net && [llength $pins] < 8 && \
          abs($x - $group_x) + abs($y - $group_y) <= $eco(clock_pin_reach)} {
        lset groups $i 3 [concat $pins [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $net $x $y [list $pin]]
    }
  }
  set block [ord::get_db_block]
  foreach group $groups {
    lassign $group name x y pins
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell $eco(clock_pin_buffer) -net [get_nets $name] -load_pins $pins \
      -location [location $pins] -buffer_name eco_clkbuf -net_name eco_clknet
    foreach inst [lrange [$block getInsts] $before end] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
  }
  puts $record "clock pin buffers: [llength $groups]"
}

# last round
# The second round's detailed route and antenna diodes come after its repairs, and on run 3 they
# left one register output at 381 fF against the 300 fF limit. A third round of the same kind runs
# only when the routed extraction still shows a pin over the repair margin, a slow clock pin or a
# timing miss, so a clean database passes unchanged.
unset_case_analysis [get_ports {scan_en test_mode}]
set left [violations $eco(margin)]
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach item $left {
  puts "left by the second round: [lrange $item 0 3]"
}
set slow_clock_pins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $eco(clock_pin_slew)} {
    incr slow_clock_pins
  }
}
puts "clock pins over [format %.3f $eco(clock_pin_slew)] ns: $slow_clock_pins"
# an SRAM clock buffer that the second round restored has a new route that only this round times
set handle [open $build/eco_size/round.txt]
if {![regexp -line {^SRAM clock buffers resized: [0-9]+, restored: ([0-9]+)$} [read $handle] -> restored]} {
  fail "no SRAM clock buffer line in $build/eco_size/round.txt"
}
close $handle
puts "SRAM clock buffers restored by the second round: $restored"
if {[llength $left] || $slow_clock_pins || $restored || $setup < 0 || $hold < 0} {
  eco_round $out sizing $build/eco_size
} else {
  puts "nothing left to repair"
  set record [open $out/round.txt w]
  puts $record "nothing left to repair"
  puts $record "clock pin buffers: 0"
  close $record
  close [open $out/sram_clock.txt w]
}
write_stage eco_fix
