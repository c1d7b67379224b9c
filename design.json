{
  "top": "icu",
  "files": [
    "rtl/icu_pkg.sv",
    "rtl/icu_reset_sync.sv",
    "rtl/icu_clock_gate.sv",
    "rtl/icu_sram_2p.sv",
    "rtl/icu_sram_1p.sv",
    "rtl/icu_regs.sv",
    "rtl/icu_input.sv",
    "rtl/icu_readout.sv",
    "rtl/icu_job_rx.sv",
    "rtl/icu_scheduler.sv",
    "rtl/icu_lane_codes.sv",
    "rtl/icu_lane_filter.sv",
    "rtl/icu_lane.sv",
    "rtl/icu_bank_arbiter.sv",
    "rtl/icu_xbar.sv",
    "rtl/icu_bank.sv",
    "rtl/icu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.3,
      "target_ns": 9.3
    },
    {
      "port": "aclk",
      "period_ns": 18.6,
      "target_ns": 18.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "icu_bench",
    "files": [
      "tb/icu_tb.sv",
      "tb/icu_east_idle.sv",
      "tb/icu_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=contention",
      "+test=late",
      "+test=slot_length",
      "+test=s768",
      "+test=west_gaps",
      "+test=saturation",
      "+test=registers",
      "+test=long_slot",
      "+test=prefetch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/icu_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/icu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_users_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
