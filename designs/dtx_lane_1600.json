{
  "top": "dtx_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "bbclk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "bbrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dtx_lane_tb",
    "files": [
      "tb/dtx_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=table",
      "+test=octants",
      "+test=idle_reset",
      "+test=fifo",
      "+test=levels",
      "+test=full_scale",
      "+test=starts",
      "+test=cfg_race",
      "+test=range +lclk_end=other"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtx_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtx_lane/config.mk",
    "sdc": [
      "constraints/dtx_lane_1600.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
