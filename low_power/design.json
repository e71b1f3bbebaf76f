{
  "top": "osnr_monitor",
  "files": [
    "build/low_power/src/rtl/osnr_pkg.sv",
    "build/low_power/src/rtl/osnr_reset.sv",
    "build/low_power/src/rtl/osnr_clock_gate.sv",
    "build/low_power/src/rtl/osnr_lane.sv",
    "build/low_power/src/rtl/osnr_acc_bank.sv",
    "build/low_power/src/rtl/osnr_hist_ram.sv",
    "build/low_power/src/rtl/osnr_state_ram.sv",
    "build/low_power/src/rtl/osnr_estimator.sv",
    "build/low_power/src/rtl/osnr_chan_regs.sv",
    "build/low_power/src/rtl/osnr_cfg.sv",
    "build/low_power/src/rtl/osnr_monitor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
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
      "build/low_power/src/tests/osnr_model_pkg.sv",
      "build/low_power/src/tests/osnr_tb.sv"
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
      "+test=random +seed=2",
      "+test=alarms",
      "+test=alarm_reset",
      "+test=alarm_meet"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/low_power/src/tests/osnr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fast/config.mk",
    "sdc": [
      "fast/func.sdc"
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
