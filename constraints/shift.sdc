# both clocks at the scan shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core-clock ports
set core_inputs [get_ports {rec_valid rec_pixels[*] rec_side[*] fs_arready fs_rdata[*] fs_rresp[*] fs_rlast fs_rvalid fs_awready fs_wready fs_bresp[*] fs_bvalid}]
set core_outputs [get_ports {rec_ready fs_araddr[*] fs_arlen fs_arvalid fs_rready fs_awaddr[*] fs_awvalid fs_wdata[*] fs_wvalid fs_bready host_irq host_status[*]}]
set_input_delay {*}$core -max 8.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 8.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ring-clock ports
set_input_delay {*}$ring -max 8.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 8.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains 0 to 7 on clk, chain 8 on ring_clk
set_input_delay {*}$core -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# resets
# with the synchronizers bypassed, rst_n and ring_rst_n reach the flops directly; the tester changes them
# only while the clocks are stopped, so the pins get a bound on their delay and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on the reset inputs, for the reason above
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# no chain mixes the clocks, and the functional crossings keep their synchronizers, so the paths between
# the two clocks keep the functional bound and need no hold check.
set_max_delay 8.23 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring to the core
set_max_delay 8.23 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between the clocks, for the reason above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check from the ring to the core, for the reason above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
