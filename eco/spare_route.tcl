say ""
compare_cells "after rewiring"

# every new spare output has a load
dict for {label iterm} $outputs {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    stop "no load on $label ([$net getName])"
  }
}

say "\ntouched nets: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  say "  $name"
}

if {$route} {
  # reroute only the touched nets
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  say "\nwires destroyed on $destroyed nets"
  global_route -end_incremental -allow_congestion
  set route_options [list -output_drc $out/drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
  detailed_route {*}$route_options

  # inputs routed by via stacks
  # The antenna checker leaves out an SRAM's own metal behind its pin and reads slightly less metal
  # at a cell's pin than the GDS holds, so it passes nets that the kit's deck, with a driver counted
  # only from the metal that joins the gate, finds over the ratio. The net of each input that the
  # revision names in antenna_inputs is routed again with Metal2 and Metal3 closed to the global
  # router, so that its runs lie on Metal4 and Metal5 and each pin is reached by a via stack.
  set antenna_nets {}
  foreach {inst_name pin_name} $antenna_inputs {
    set iterm NULL
    foreach inst [$block getInsts] {
      if {[string map {\\ ""} [$inst getName]] eq $inst_name} {
        set iterm [$inst findITerm $pin_name]
      }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      stop "no input $inst_name/$pin_name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend antenna_nets "$inst_name/$pin_name ([$net getName])"
  }
  if {[llength $antenna_nets]} {
    say "routed again with Metal2 and Metal3 closed: [join $antenna_nets {, }]"
    foreach layer {Metal2 Metal3} {
      set_global_routing_layer_adjustment $layer 1.0
    }
    global_route -allow_congestion
    foreach layer {Metal2 Metal3} {
      set_global_routing_layer_adjustment $layer [dict get $layer_adjustment $layer]
    }
    detailed_route {*}$route_options
  }

  # antenna repair without diodes
  # A diode would be a new cell, and repair_antennas inserts jumpers only while no net has detailed
  # routes. A net that breaks a ratio is routed again with Metal2 closed to the global router, so
  # its vertical runs go to Metal4 and each gate is reached by a via stack at its pin. A net still
  # over after that is routed once more with Metal3 closed as well, since on release 1.2's first
  # build the change 1 net a1_class_2 then reached 229 on a horizontal Metal3 run (limit 200). The
  # nets come from the checker's own report, since the router may also have moved a net that the
  # change did not touch.
  foreach closed {{Metal2} {Metal2 Metal3}} {
    if {![check_antennas]} break
    tee -quiet -variable antenna_report {check_antennas -verbose}
    set repaired {}
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)$} $antenna_report] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [lsearch -exact $repaired $name] < 0} {
        odb::dbWire_destroy [$net getWire]
        lappend repaired $name
      }
    }
    if {![llength $repaired]} break
    say "routed again with [join $closed { and }] closed: [join $repaired {, }]"
    foreach layer $closed {
      set_global_routing_layer_adjustment $layer 1.0
    }
    global_route -allow_congestion
    foreach layer $closed {
      set_global_routing_layer_adjustment $layer [dict get $layer_adjustment $layer]
    }
    detailed_route {*}$route_options
  }
  say [format "routing time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
  compare_cells "after routing"

  # A diode would be a new cell, so any antenna violation left fails the change.
  set problems {}
  set antennas [check_antennas]
  tee -file $out/antenna.txt {check_antennas -verbose}
  say "antenna violations: $antennas"
  if {$antennas} {
    lappend problems "$antennas antenna violations"
  }
  if {![file exists $out/drc.rpt]} {
    stop "the router wrote no report"
  }
  set handle [open $out/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  say "router violations: $markers"
  if {$markers} {
    lappend problems "$markers routing violations in $out/drc.rpt"
  }
  if {![design_is_routed]} {
    lappend problems "nets left unrouted"
  }
}

write_db $out/$design_name.odb
write_verilog $out/$design_name.v
if {!$route} {
  say "\nnot routed: $out/$design_name.odb is a trial of the mapping"
  close $report
  exit 0
}
write_def $out/$design_name.def
if {[llength $problems]} {
  stop [join $problems ", "]
}

# routed timing at both corners
source flow/parasitics.tcl
extract_corners $stage
read_constraints_routed $stage

# instance names hold escaped brackets, which a get_pins pattern does not match, so they
# become wildcards
proc sta_pin {inst pin} {
  set pins [get_pins -quiet [string map {"\\\[" * "\\\]" *} [$inst getName]]/$pin]
  if {[llength $pins] != 1} {
    stop "no single timing pin for [$inst getName]/$pin"
  }
  return [lindex $pins 0]
}
