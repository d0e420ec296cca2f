{
  "top": "hsw_slice",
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
    "rtl/hsw_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.692, "target_ns": 7.692}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hsw_tb",
    "files": [
      "rtl/hsw_apb_regs.sv",
      "rtl/hsw_cfg_sync.sv",
      "rtl/hsw_counters.sv",
      "rtl/hsw_mbist.sv",
      "rtl/hsw_tap.sv",
      "rtl/hsw_occ.sv",
      "rtl/hsw_top.sv",
      "model/hsw_model.sv",
      "tb/hsw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice1",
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
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hsw_slice.mk", "sdc": ["constraints/hsw_slice/flow.sdc"]},
  "goal": {"figure": "bench_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
