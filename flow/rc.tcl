source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter of Metal2's. On Metal2 to
# Metal5 the global-route estimate put the tree's mean arrival 0.6 ns after the placement estimate;
# on Metal4 and Metal5 it came out 0.1 ns before it.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
