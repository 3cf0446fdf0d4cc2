{
  "top": "conceal_deblock",
  "files": [
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/core_status.sv",
    "rtl/ring_registers.sv",
    "rtl/frame_store_port.sv",
    "rtl/work_store.sv",
    "rtl/stream_input.sv",
    "rtl/loss_tracker.sv",
    "rtl/spatial_conceal.sv",
    "rtl/temporal_conceal.sv",
    "rtl/edge_strength.sv",
    "rtl/filter_lane.sv",
    "rtl/edge_filter.sv",
    "rtl/filter_sequencer.sv",
    "rtl/pixel_writer.sv",
    "rtl/conceal_deblock.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.23, "target_ns": 8.23},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "conceal_deblock_tb",
    "files": ["tb/conceal_deblock_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=clean",
      "+test=scattered",
      "+test=workload",
      "+test=first_lost",
      "+test=edges",
      "+test=chroma_split",
      "+test=gaps +case=scattered +latency=300 +gaps=1 +seed=7",
      "+test=full_row",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=status",
      "+test=gaps +case=scattered +latency=300 +gaps=1 +seed=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/conceal_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/conceal_deblock.sdc"]},
  "goal": {"figure": "bench_cycles_per_macroblock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
