{
  "top": "osnr_monitor",
  "files": [
    "rtl/osnr_pkg.sv",
    "rtl/osnr_reset.sv",
    "rtl/osnr_clock_gate.sv",
    "rtl/osnr_lane.sv",
    "rtl/osnr_acc_bank.sv",
    "rtl/osnr_hist_ram.sv",
    "rtl/osnr_state_ram.sv",
    "rtl/osnr_estimator.sv",
    "rtl/osnr_chan_regs.sv",
    "rtl/osnr_cfg.sv",
    "rtl/osnr_monitor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.984615,
      "target_ns": 0.984615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "osnr_tb",
    "files": [
      "tests/osnr_model_pkg.sv",
      "tests/osnr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=review",
      "+test=framing",
      "+test=reset",
      "+test=conflicts",
      "+test=extremes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tests/osnr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pilots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Estudio de divisores binarios en hardware, section 2.1.3"
    ]
  }
}
