{
  "top": "hist_quad",
  "files": [
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/quad/evt_in.sv",
    "rtl/quad/zone_decode.sv",
    "rtl/quad/bank_fifo.sv",
    "rtl/quad/bank_ctrl.sv",
    "rtl/quad/readout_seq.sv",
    "rtl/quad/quad_cfg.sv",
    "rtl/quad/hist_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "hist_quad_tb",
    "files": ["tb/hist_quad_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=basic",
      "+test=collide",
      "+test=borrow",
      "+test=saturate",
      "+test=workload",
      "+test=runs8",
      "+test=hot",
      "+test=config",
      "+test=reset",
      "+test=idle",
      "+test=latency",
      "+test=count_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cabrera_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hist_quad/config.mk",
    "sdc": ["flow/sdc/hist_quad_func.sdc"]
  },
  "goal": {"figure": "bench_spread_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
