# core and ring clocks
create_clock -name clk -period 8.23 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# reconstruction stream
set_input_delay {*}$core -max 3.3 [get_ports {rec_valid rec_pixels[*] rec_side[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {rec_valid rec_pixels[*] rec_side[*]}]
set_output_delay {*}$core -max 3.3 [get_ports rec_ready]
set_output_delay {*}$core -min 0.0 [get_ports rec_ready]

# frame-store port
set fs_inputs [get_ports {fs_arready fs_rdata[*] fs_rresp[*] fs_rlast fs_rvalid fs_awready fs_wready fs_bresp[*] fs_bvalid}]
set fs_outputs [get_ports {fs_araddr[*] fs_arlen fs_arvalid fs_rready fs_awaddr[*] fs_awvalid fs_wdata[*] fs_wvalid fs_bready}]
set_input_delay {*}$core -max 3.7 $fs_inputs
set_input_delay {*}$core -min 0.0 $fs_inputs
set_output_delay {*}$core -max 3.7 $fs_outputs
set_output_delay {*}$core -min 0.0 $fs_outputs

# host interrupt and status
set_output_delay {*}$core -max 4.5 [get_ports {host_irq host_status[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {host_irq host_status[*]}]

# control ring
set_input_delay {*}$ring -max 8.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 8.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan ports, idle in this mode, get half a period
set_input_delay {*}$core -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# resets
# rst_n and ring_rst_n are asserted asynchronously and released through two-stage synchronizers, so the
# pins get a bound on their delay to the synchronizers and no hold check.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on the asynchronous reset inputs, for the reason above
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# every signal between the two asynchronous clocks passes a two-stage synchronizer or is held stable
# by a synchronized handshake, so each path is bounded to one core period and needs no hold check.
set_max_delay 8.23 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring to the core
set_max_delay 8.23 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between the asynchronous clocks, for the reason above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check from the ring to the core, for the reason above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
