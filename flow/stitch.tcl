source flow/common.tcl
read_stage spares
set block [ord::get_db_block]

proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
      return [clock_root [[$inst findITerm $input] getNet]]
    }
  }
  return ""
}

# a synchronizer's first stage samples a flop of the other clock or a constant
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    set driver_clock [$driver findITerm CLK]
    if {$driver_clock ne "NULL" && [clock_root [$driver_clock getNet]] ne $clock} {
      return 1
    }
  }
  return 0
}

# flops by clock, in serpentine order over bands of rows
set band [um 50.0]
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} {
    fail "flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set line [expr {$y / $band}]
  set along [expr {$line % 2 ? -$x : $x}]
  dict lappend flops $clock [list $line $along $inst]
}

proc ordered {entries} {
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $entries]] {lindex $entry 2}]
}

set chains {}
set core_flops [ordered [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan(core_chains)} {incr chain} {
  set first [expr {$chain * $count / $scan(core_chains)}]
  set last [expr {($chain + 1) * $count / $scan(core_chains) - 1}]
  lappend chains [list $chain clk [lrange $core_flops $first $last]]
}
lappend chains [list $scan(core_chains) ring_clk [ordered [dict get $flops ring_clk]]]

# stitch; the tie that held scan_out in the RTL is freed
foreach entry $chains {
  lassign $entry chain clock members
  if {[llength $members] == 0} {
    fail "chain $chain on $clock has no flops"
  }
  set last_inst [lindex $members end]
  if {[first_stage $last_inst $clock]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $members $index] $clock]} {
        set members [lreplace $members $index $index]
        lappend members [lindex [lindex $entry 2] $index]
        break
      }
    }
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
  }
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  $out_bterm connect $previous
  puts [format "chain %d on %-8s %5d flops, last %s" $chain $clock [llength $members] [[lindex $members end] getName]]
}

# nothing may be left without a scan input
set open 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  fail "$open scan flops are outside every chain"
}

# ties left without loads go
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

write_stage stitch
