# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {rec_ready}]
set_load 0.020 [get_ports {fs_* ring_out_*}]
set_load 0.050 [get_ports {host_*}]
set_load 0.020 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
