{
  "top": "hsw_top",
  "files": [
    "rtl/hsw_pkg.sv",
    "rtl/hsw_sync.sv",
    "rtl/hsw_reset_sync.sv",
    "rtl/hsw_clock_gate.sv",
    "rtl/hsw_clock_mux.sv",
    "rtl/hsw_sram_512x16.sv",
    "rtl/hsw_bist_collar.sv",
    "rtl/hsw_corr.sv",
    "rtl/hsw_ingress.sv",
    "rtl/hsw_align.sv",
    "rtl/hsw_select.sv",
    "rtl/hsw_egress.sv",
    "rtl/hsw_slice_regs.sv",
    "rtl/hsw_slice.sv",
    "rtl/hsw_apb_regs.sv",
    "rtl/hsw_cfg_sync.sv",
    "rtl/hsw_counters.sv",
    "rtl/hsw_mbist.sv",
    "rtl/hsw_tap.sv",
    "rtl/hsw_occ.sv",
    "rtl/hsw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "pclk", "period_ns": 20, "target_ns": 20},
    {"port": "tck", "period_ns": 50, "target_ns": 50},
    {"port": "test_clk[0]", "period_ns": 50, "target_ns": 50},
    {"port": "test_clk[1]", "period_ns": 50, "target_ns": 50},
    {"port": "test_clk[2]", "period_ns": 50, "target_ns": 50},
    {"port": "test_clk[3]", "period_ns": 50, "target_ns": 50},
    {"port": "test_clk[4]", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hsw_tb",
    "files": ["model/hsw_model.sv", "tb/hsw_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=lags",
        "+test=bist",
      "+test=silence",
      "+test=resets",
      "+test=scan",
      "+test=switch",
      "+test=apb",
      "+test=mixed +seed=7",
      "+test=rule",
      "+test=stops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hsw_model.sv",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist", "hsw_slice"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hsw_top.mk", "sdc": ["constraints/hsw_top/flow.sdc"]},
  "goal": {"figure": "bench_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
