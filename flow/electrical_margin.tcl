source flow/common.tcl
source flow/parasitics.tcl
set stage $::env(STAGE)
set fraction [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.95}]
read_stage $stage
read_constraints_routed $stage
set out $build/$stage

# The check covers the scan nets as well, which the functional constraints hold constant, as the
# routed ECO rounds do when they repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# every pin at every corner against its own slew and capacitance limit
set over {}
set checked 0
foreach corner {slow fast} {
  foreach kind {slew capacitance} {
    set worst($corner,$kind) {0 "" 0 0}
    tee -quiet -variable report [list report_check_types -max_$kind -max_count 1000000 -digits 4 -corner $corner]
    set lines 0
    foreach line [split $report \n] {
      if {$line eq "" || [regexp {^(max |Pin |-+$)} $line]} continue
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
        fail "unparsed line in the $kind report at the $corner corner: $line"
      }
      incr lines
      if {$limit <= 0} {
        fail "no $kind limit on $pin at the $corner corner"
      }
      set ratio [expr {$value / $limit}]
      if {$ratio > [lindex $worst($corner,$kind) 0]} {
        set worst($corner,$kind) [list $ratio $pin $value $limit]
      }
      if {$ratio > $fraction} {
        lappend over [list $corner $kind $pin $value $limit $ratio]
      }
    }
    if {$lines == 0} {
      fail "no pin in the $kind report at the $corner corner"
    }
    incr checked $lines
  }
}

set report [open $out/electrical_margin.txt w]
puts $report [format "pins over %.0f%% of their slew or capacitance limit, slow and fast corners" [expr {$fraction * 100}]]
foreach corner {slow fast} {
  foreach kind {slew capacitance} {
    lassign $worst($corner,$kind) ratio pin value limit
    set unit [expr {$kind eq "slew" ? "ns" : "pF"}]
    set line [format "worst %-11s %s %.4f of %.4f %s (%.1f%%) at %s" $kind $corner $value $limit $unit [expr {$ratio * 100}] $pin]
    puts $report $line
    puts $line
  }
}
foreach item [lsort -real -decreasing -index 5 $over] {
  lassign $item corner kind pin value limit ratio
  set line [format "over: %s %s %s %.4f of %.4f (%.1f%%)" $kind $corner $pin $value $limit [expr {$ratio * 100}]]
  puts $report $line
  puts $line
}

# clock-pin buffers of each routed ECO round, for the release figures
if {[info exists ::env(ROUNDS)] && $::env(ROUNDS) ne ""} {
  set summary [open $out/eco_summary.txt w]
  set total 0
  foreach round $::env(ROUNDS) {
    set path $build/$round/round.txt
    set count ""
    if {[file readable $path]} {
      set handle [open $path]
      regexp -line {^clock pin buffers: ([0-9]+)$} [read $handle] -> count
      close $handle
    }
    if {$count eq ""} {
      fail "no clock-pin buffer count in $path"
    }
    puts $summary [format "clock-pin buffers %-9s %d" $round $count]
    incr total $count
  }
  puts $summary [format "clock-pin buffers %-9s %d" total $total]
  foreach kind {slew capacitance} {
    lassign $worst(slow,$kind) ratio pin value limit
    puts $summary [format "worst %s, slow corner: %.4f of %.4f %s (%.1f%%) at %s" $kind $value $limit \
      [expr {$kind eq "slew" ? "ns" : "pF"}] [expr {$ratio * 100}] $pin]
  }
  puts $summary [format "pins over %.0f%% of a limit at any corner: %d" [expr {$fraction * 100}] [llength $over]]
  close $summary
}

if {[llength $over]} {
  set failing [lsort -unique [lmap item $over {lindex $item 2}]]
  puts $report "FAIL: [llength $failing] pins over [format %.0f [expr {$fraction * 100}]]% of a limit: [join $failing]"
  close $report
  fail "[llength $failing] pins over [format %.0f [expr {$fraction * 100}]]% of their slew or capacitance limit: [join $failing]"
}
puts $report "PASS: $checked pin checks, none over [format %.0f [expr {$fraction * 100}]]%"
close $report
puts "PASS: $checked pin checks, none over [format %.0f [expr {$fraction * 100}]]% of a limit"
