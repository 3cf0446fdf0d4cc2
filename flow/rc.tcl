source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Estimated wire capacitance is scaled to the routed extraction for each corner. On run 3's routed
# database, the nets of the worst paths measured 1.4 times their global-route estimate in the
# slow-corner extraction, which sign-off takes at 1.12 times nominal, so the estimate is taken at
# 1.25 times nominal (1.40 slow, 1.10 fast). Resistance is left as it is.
set estimate_scale {slow 1.40 fast 1.10}
set setrc [read [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]]
foreach {line layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $setrc] {
  foreach {corner factor} $estimate_scale {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
}

# Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter of Metal2's. On Metal2 to
# Metal5 the global-route estimate put the tree's mean arrival 0.6 ns after the placement estimate;
# on Metal4 and Metal5 it came out 0.1 ns before it.
# The clock wire above the leaves is estimated with what the tree trial's routed clock extracted,
# vias included (about 13 cuts a net at 20 ohm each, where the layer mean counts none): 1.77 ohm/um,
# and 0.171 fF/um at the slow corner and 0.120 fF/um at the fast one. The layer mean gave 0.66 ohm/um
# and every register 0.15 ns less insertion than the routed clock.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $setrc line signal_resistance signal_capacitance
set clock_capacitance {slow 1.71e-4 fast 1.20e-4}
foreach {corner factor} $estimate_scale {
  set_wire_rc -corner $corner -clock -resistance 1.77e-3 -capacitance [dict get $clock_capacitance $corner]
  set_wire_rc -corner $corner -signal -resistance $signal_resistance -capacitance [expr {$signal_capacitance * $factor}]
}

# Via resistance on the clock nets' global routes. The platform's table gives every cut 2 ohm, where
# the tech LEF and the routed extraction give 20 ohm (4 ohm for TopVia1). On release 1.2's trial of
# the tree balanced on its global routes, the clock nets above the leaves extracted 1.80 ohm/um
# against 0.66 ohm/um on that estimate, with about 13 cuts a net, and the difference follows each
# net's cuts and load rather than the register (runs/rel12_tree_groute.rst). The tree stage times its
# global routes with the cut resistance of the tech LEF; signal nets keep the platform's table.
proc clock_via_resistance {} {
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 20.0e-3
  }
  set_layer_rc -via TopVia1 -resistance 4.0e-3
}
