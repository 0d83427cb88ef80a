{
  "top": "dtx_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk0",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "lclk1",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "lclk2",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "lclk3",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "bbclk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "presetn",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "bbrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lrst0_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lrst1_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lrst2_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lrst3_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dtx_top_tb",
    "files": [
      "tb/dtx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=adapt",
      "+test=capture_abort",
      "+test=apb_resets",
      "+test=streams",
      "+test=adapt_gain",
      "+test=apb_resets +part=start_cut",
      "+test=apb_resets +part=bbrst_glitch",
      "+test=streams +part=ready_in_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtx_model.py",
  "macros": [
    "dtx_lane",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtx_top/config.mk",
    "sdc": [
      "constraints/dtx_top.func.sdc"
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
