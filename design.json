{
  "top": "tsp",
  "files": [
    "rtl/tsp_pkg.sv",
    "rtl/tsp_clock_gate.sv",
    "rtl/tsp_revision.sv",
    "rtl/tsp_reset_sync.sv",
    "rtl/tsp_sram_512x64.sv",
    "rtl/tsp_link_rx.sv",
    "rtl/tsp_demod_ctrl.sv",
    "rtl/tsp_nco.sv",
    "rtl/tsp_differencer.sv",
    "rtl/tsp_demod_lane.sv",
    "rtl/tsp_snapshot.sv",
    "rtl/tsp_frame_writer.sv",
    "rtl/tsp_phase_table.sv",
    "rtl/tsp_reint.sv",
    "rtl/tsp_mem_sched.sv",
    "rtl/tsp_config.sv",
    "rtl/tsp_tx_east.sv",
    "rtl/tsp.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "tsp_tb",
    "files": ["tb/tsp_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "model/revision.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=config",
      "+test=memory",
      "+test=framing",
      "+test=first_frame",
      "+test=reset +seed=1",
      "+test=reset_assert",
      "+test=clipping",
      "+test=clip_reset",
      "+test=row_clipped",
      "+test=queue_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/tsp_func.sdc"]},
  "goal": {"figure": "burst_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
