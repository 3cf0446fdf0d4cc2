# One routed ECO round on the current database, timed on its routed extraction (read by the caller).
# Repairs change as few cells and wires as they can: sizing comes first and buffering is capped;
# cells that no repair touched are locked while the new and resized cells are legalized, so that
# only those move; only the wires of nets on a new, resized or moved cell are destroyed, and only
# those nets are routed again, incrementally. Antenna repair and detailed routing then repeat until
# no antenna violation is left, at most three times.

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}

proc changed_insts {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
      lappend changed $inst
    }
  }
  return $changed
}

# legalize with every untouched cell locked; the locks are lifted afterwards
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
        [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_touched_wires {changed} {
  array set seen {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set seen([$net getName]) $net
    }
  }
  set count 0
  foreach {name net} [array get seen] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# mode: "buffers" allows a capped number of new buffers for setup and hold, "sizing" only resizes
# for setup and adds hold buffers
proc eco_round {out mode} {
  global eco
  set record [open $out/round.txt w]
  puts $record [format "before: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  remove_fillers
  set before [snapshot]
  set count_before [llength [[ord::get_db_block] getInsts]]
  foreach {layer adjustment} {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # SRAM clock branches
  # The last buffer of a branch sits at its tap, up to 1.4 mm from the macro, and repair_design
  # leaves clock nets alone. Run 4's first round gave every branch over the slew limit an
  # sg13g2_buf_16, which clocked u_work1 so early that its enable missed setup by 1.77 ns, so each
  # branch now takes the size that leaves the best setup and hold slack at its macro's pins.
  set branch_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized_branches 0
  foreach inst [sram_instances] {
    set pins [get_pins -quiet [$inst getName]/*]
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set original [[$driver getMaster] getName]
      set best $original
      set best_score -1e9
      foreach size $branch_sizes {
        $driver swapMaster [[ord::get_db] findMaster $size]
        set score 1e9
        foreach pin $pins {
          foreach property {slack_max slack_min} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < $score} {
              set score $slack
            }
          }
        }
        # a larger buffer wins a tie, for its slew
        if {$score >= $best_score - 0.02} {
          set best $size
          set best_score $score
        }
      }
      $driver swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        incr resized_branches
        puts $record [format "SRAM clock buffer %s: %s to %s, worst slack at the macro %.3f ns" \
          [$driver getName] $original $best $best_score]
      }
    }
  }
  puts $record "SRAM clock buffers resized: $resized_branches"

  # scan_en and test_mode are constant under the functional case analysis, and repair skips
  # constant nets, so they are freed for this repair as in placement
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  # the resizer stops with RSZ-0060 at the buffer cap; the round goes on with what it inserted
  if {$mode eq "buffers"} {
    if {[catch {repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -skip_gate_cloning \
          -max_buffer_percent $eco(max_buffer_percent)} message]} {
      puts $record "setup buffering stopped: $message"
    }
  }
  if {[catch {repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(max_buffer_percent)} message]} {
    puts $record "hold repair stopped: $message"
  }
  legalize_changed $before
  set changed [changed_insts $before]
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]
  set nets [destroy_touched_wires $changed]
  puts $record "changed cells [llength $changed] (net count of instances +$added), wires destroyed on $nets nets"
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/drc.rpt
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 10
    detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/drc_antenna_$rounds.rpt
    incr rounds
  }
  puts $record "antenna rounds $rounds"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  tee -file $out/antenna.txt {check_antennas -verbose}
  close $record
  if {![design_is_routed]} {
    fail "nets left unrouted after the ECO round ($out/round.txt)"
  }
}
