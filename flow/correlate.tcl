# Slack of one list of endpoints at one stage, for the stage correlation table.
#   STAGE=place|cts|groute|route|signoff  DB=odb  ENDPOINTS=file  OUT=file  [SPEF_DIR=dir]
# place: placement parasitics, ideal clocks; cts: placement parasitics, propagated tree; groute:
# global routes of the stage's database; route: the flow's extraction (flow/parasitics.tcl);
# signoff: the sign-off command's own extraction, read from SPEF_DIR/{slow,fast}*.spef.
# Without ENDPOINTS, the worst 100 setup endpoints at the slow corner are taken and written to OUT.
source flow/common.tcl
source flow/parasitics.tcl
set stage $::env(STAGE)
read_views
read_db $::env(DB)
# placement times itself on the platform's wire models, every later stage on flow/rc.tcl
if {$stage eq "place"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
} else {
  source flow/rc.tcl
}
switch $stage {
  place {
    read_sdc constraints/conceal_deblock.sdc
    estimate_parasitics -placement
  }
  cts {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_sdc constraints/conceal_deblock.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  groute {
    # guides carry no parasitics, so the stage's database is routed again as the stage ends
    foreach {layer adjustment} {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 -allow_congestion
    set ::clock_tree_built 1
    estimate_parasitics -global_routing
    read_sdc constraints/conceal_deblock.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  route {
    read_constraints_routed $::env(ROUTE_STAGE)
  }
  signoff {
    foreach {corner pattern} {slow slow_*.spef fast fast_*.spef} {
      set files [glob -nocomplain $::env(SPEF_DIR)/$pattern]
      if {[llength $files] != 1} {
        fail "expected one $pattern in $::env(SPEF_DIR)"
      }
      read_spef -corner $corner [lindex $files 0]
    }
    set ::clock_tree_built 1
    read_sdc constraints/conceal_deblock.sdc
    set_propagated_clock [all_clocks]
  }
  default {
    fail "unknown stage $stage"
  }
}

set out [open $::env(OUT) w]
if {[info exists ::env(ENDPOINTS)]} {
  set endpoints [split [string trim [read [open $::env(ENDPOINTS)]]] \n]
} else {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
  }
}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "endpoint $name not found"
  }
  set vertex_slack [get_property $pin slack_max]
  puts $out "$name $vertex_slack"
}
close $out
puts "correlate: [llength $endpoints] endpoints at $stage"
