{
  "top": "str_bank",
  "files": [
    "rtl/str_clock_gate.sv",
    "rtl/str_sync.sv",
    "rtl/str_reset_sync.sv",
    "rtl/str_sram_256x64.sv",
    "rtl/str_sram_256x34.sv",
    "rtl/str_regfile_64x64.sv",
    "rtl/str_cordic.sv",
    "rtl/str_farrow.sv",
    "rtl/str_uw_correlator.sv",
    "rtl/str_egress.sv",
    "rtl/str_ingress.sv",
    "rtl/str_config.sv",
    "rtl/str_estimator.sv",
    "rtl/str_window.sv",
    "rtl/str_scheduler.sv",
    "rtl/str_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.947,
      "target_ns": 0.947
    },
    {
      "port": "dec_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "str_bank_tb",
    "files": [
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_256x34.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/str_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_burst",
      "+test=config_plan",
      "+test=consecutive",
      "+test=aligned",
      "+test=backpressure",
      "+test=core_reset",
      "+test=dec_reset",
      "+test=long_drift",
      "+test=boundary",
      "+test=dense_walk",
      "+test=estimate_queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/str_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A new frequency estimator applied to burst transmission (Bergogne, Sehier, Bousquet), section I"
    ]
  }
}
