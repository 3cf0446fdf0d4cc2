source flow/common.tcl
read_stage pdn
read_sdc constraints/conceal_deblock.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $place(layer_adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set options [list -density $place(density) -pad_left 1 -pad_right 1]
if {$place(routability)} {
  lappend options -routability_driven
}
global_placement {*}$options

write_stage gplace
