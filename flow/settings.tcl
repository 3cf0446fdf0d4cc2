set design_name conceal_deblock
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 7}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set sram_lefs {}
set libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
  lappend libs(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  # the kit characterizes its SRAMs at -55 C only
  lappend libs(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# synthesis
set synth(period_ps) 8230
set synth(abc_script) flow/abc_delay.script
set synth(driver) sg13g2_buf_4
set synth(load_ff) 6.0

# floorplan
# The outline is fixed, since chip integration plans around it: 2460 x 2623.32 um is the bounding
# box that 52% over the L gave for the synthesis of the frozen RTL. The northeast quarter, above
# and east of the notch corner, belongs to the frame-store controller.
set floorplan(width) 2460.0
set floorplan(height) 2623.32
set floorplan(notch_x) 1230.0
set floorplan(notch_y) 1311.66
# the floorplan stops when the synthesized cells and macros fill more of the L than this
set floorplan(max_utilization) 0.55
set floorplan(margin) 10.0
set floorplan(halo) 10.0
set floorplan(channel_a) 200.0
set floorplan(channel_c) 170.0
set floorplan(pair_gap) 3.78
set floorplan(gap_s0_pins) 120.0
set floorplan(gap_s0_work) 80.0
set floorplan(gap_s1_wide) 440.0
set floorplan(gap_s1_write) 120.0

# pins
set pins(hor_layer) Metal3
set pins(ver_layer) Metal2

# power grid
set grid(rail_width) 0.44
set grid(m5_width) 2.2
set grid(tm1_width) 4.0
set grid(tm1_pitch) 80.0
set grid(sram_m5_pitch) 20.0
set grid(sram_m5_offset) 4.0

# placement
set place(density) 0.60
set place(routability) 1
set place(timing_driven) [expr {[info exists ::env(PLACE_TIMING)] ? $::env(PLACE_TIMING) : 1}]
# unit {x0 y0 x1 y1} in um: the unit's cells stay inside the box
set place(regions) [expr {[info exists ::env(PLACE_REGIONS)] ? $::env(PLACE_REGIONS) : {}}]
set place(repair_tns) 100
set place(layer_adjust) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# global route: setup repair aims beyond zero by the offset measured between global-route and
# sign-off slack on the same endpoints; hold repair keeps a margin for the extraction
set groute(setup_margin) 0.3
set groute(repair_tns) 100
set groute(hold_margin) 0.1

# routed ECO rounds: margins over the routed extraction, and new buffers capped at this percentage
# of the instances
set eco(setup_margin) 0.05
set eco(hold_margin) 0.05
set eco(max_buffer_percent) 1

# spare cells
set spare(tile) 100.0
set spare(masters) {
  sg13g2_sdfrbp_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_buf_1 1
}

# scan
set scan(core_chains) 8
set scan(flop) sg13g2_sdfrbp_1
