{
  "top": "fme",
  "files": [
    "build/half_only/rtl/fme_sync.sv",
    "build/half_only/rtl/fme_reset_sync.sv",
    "build/half_only/rtl/fme_clock_gate.sv",
    "build/half_only/rtl/fme_sram_256x64.sv",
    "build/half_only/rtl/fme_sram_64x64.sv",
    "build/half_only/rtl/fme_apb.sv",
    "build/half_only/rtl/fme_cfg.sv",
    "build/half_only/rtl/fme_ref_in.sv",
    "build/half_only/rtl/fme_interp.sv",
    "build/half_only/rtl/fme_window.sv",
    "build/half_only/rtl/fme_align.sv",
    "build/half_only/rtl/fme_mb_buf.sv",
    "build/half_only/rtl/fme_lane.sv",
    "build/half_only/rtl/fme_compare.sv",
    "build/half_only/rtl/fme_sched.sv",
    "build/half_only/rtl/fme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fme_tb",
    "files": [
      "build/half_only/tb/fme_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/half_only/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1 +stall",
      "+test=random +seed=2 +stall",
      "+test=workload +half_only",
      "+test=same_channel",
      "+test=core_reset +half_only",
      "+test=apb_reset +half_only",
      "+test=apb_live +half_only",
      "+test=core_reset_short +half_only",
      "+test=early_strip +seed=3",
      "+test=short",
      "+test=enable_pause +seed=4 +stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/half_only/model/fme_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/fme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
