{
  "top": "hsw_slice",
  "files": [
    "build/eco/src/rtl/hsw_pkg.sv",
    "build/eco/src/rtl/hsw_sync.sv",
    "build/eco/src/rtl/hsw_reset_sync.sv",
    "build/eco/src/rtl/hsw_clock_gate.sv",
    "build/eco/src/rtl/hsw_clock_mux.sv",
    "build/eco/src/rtl/hsw_sram_512x16.sv",
    "build/eco/src/rtl/hsw_bist_collar.sv",
    "build/eco/src/rtl/hsw_corr.sv",
    "build/eco/src/rtl/hsw_ingress.sv",
    "build/eco/src/rtl/hsw_align.sv",
    "build/eco/src/rtl/hsw_select.sv",
    "build/eco/src/rtl/hsw_egress.sv",
    "build/eco/src/rtl/hsw_slice_regs.sv",
    "build/eco/src/rtl/hsw_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.692, "target_ns": 7.692}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hsw_tb",
    "files": [
      "build/eco/src/rtl/hsw_apb_regs.sv",
      "build/eco/src/rtl/hsw_cfg_sync.sv",
      "build/eco/src/rtl/hsw_counters.sv",
      "build/eco/src/rtl/hsw_mbist.sv",
      "build/eco/src/rtl/hsw_tap.sv",
      "build/eco/src/rtl/hsw_occ.sv",
      "build/eco/src/rtl/hsw_top.sv",
      "build/eco/src/model/hsw_model.sv",
      "build/eco/src/tb/hsw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice1",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=lags",
      "+test=nolock",
      "+test=bist",
      "+test=silence",
      "+test=resets",
      "+test=scan",
      "+test=switch",
      "+test=apb",
      "+test=mixed +seed=7",
      "+test=rule"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/hsw_model.sv",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "eco/eco.mk", "sdc": ["build/eco/src/constraints/hsw_slice/flow.sdc"]},
  "goal": {"figure": "bench_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
