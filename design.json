{
  "top": "focus_est",
  "files": [
    "rtl/focus_pkg.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/divider.sv",
    "rtl/pixel_front.sv",
    "rtl/line_buffer.sv",
    "rtl/window_unit.sv",
    "rtl/segment_acc.sv",
    "rtl/plane.sv",
    "rtl/fit_unit.sv",
    "rtl/predictor.sv",
    "rtl/packet_unit.sv",
    "rtl/tag_unit.sv",
    "rtl/z_crossing.sv",
    "rtl/focus_est.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "motion_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "motion_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "focus_est_tb",
    "files": [
      "tb/focus_model.sv",
      "tb/focus_est_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config +seed=2",
      "+test=framing +seed=3",
      "+test=swaths +seed=4 +phase_ns=11.7",
      "+test=featureless +seed=5",
      "+test=tag_hold +seed=6",
      "+test=core_reset +seed=7 +phase_ns=5.3",
      "+test=core_handshake +seed=8",
      "+test=motion_reset +seed=9 +phase_ns=17.2",
      "+test=reset_both +seed=10 +phase_ns=8.8",
      "+test=mixed +seed=11 +phase_ns=14.4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/focus_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_patch_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
