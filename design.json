{
  "top": "wdf",
  "files": [
    "rtl/wdf_sync.sv",
    "rtl/wdf_reset_sync.sv",
    "rtl/wdf_clock_gate.sv",
    "rtl/wdf_sram_2p256x16.sv",
    "rtl/wdf_sram_2p256x32.sv",
    "rtl/wdf_handshake_tx.sv",
    "rtl/wdf_handshake_rx.sv",
    "rtl/wdf_apb.sv",
    "rtl/wdf_config_cdc.sv",
    "rtl/wdf_input.sv",
    "rtl/wdf_tracker.sv",
    "rtl/wdf_resampler.sv",
    "rtl/wdf_sched.sv",
    "rtl/wdf_fit_solve.sv",
    "rtl/wdf_fit_profile.sv",
    "rtl/wdf_fit.sv",
    "rtl/wdf_history.sv",
    "rtl/wdf_round.sv",
    "rtl/wdf_linear.sv",
    "rtl/wdf_output.sv",
    "rtl/wdf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wdf_tb",
    "files": ["tb/wdf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=seam_edges",
      "+test=config",
      "+test=input_errors",
      "+test=periods",
      "+test=vblank",
      "+test=reset_live",
      "+test=apply_race",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb_regs",
      "+test=reset_handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wdf_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wdf_func.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["A 32-bit floating-point module design for 3D graphic transformations"]
  }
}
