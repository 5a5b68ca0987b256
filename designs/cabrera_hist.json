{
  "top": "cabrera_hist",
  "files": [
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clk_fwd.sv",
    "rtl/quad/evt_in.sv",
    "rtl/quad/zone_decode.sv",
    "rtl/quad/bank_fifo.sv",
    "rtl/quad/bank_ctrl.sv",
    "rtl/quad/readout_seq.sv",
    "rtl/quad/quad_cfg.sv",
    "rtl/quad/hist_quad.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/frame_ctrl.sv",
    "rtl/top/depth_extract.sv",
    "rtl/top/gf_window.sv",
    "rtl/top/gf_divider.sv",
    "rtl/top/gf_sender.sv",
    "rtl/top/guided_filter.sv",
    "rtl/top/pix_out.sv",
    "rtl/top/byp_pipe.sv",
    "rtl/top/cabrera_hist.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_apb",  "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_pix",  "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_apb_n", "active": "low", "sync": true},
    {"port": "rst_pix_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cabrera_hist_tb",
    "files": ["tb/cabrera_hist_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=latency",
      "+test=collide",
      "+test=frame",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_pix",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=review",
      "+test=count_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cabrera_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "hist_quad"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cabrera_hist/config.mk",
    "sdc": ["flow/sdc/cabrera_hist_func.sdc"]
  },
  "goal": {"figure": "bench_spread_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
