{
  "top": "dtx_top",
  "files": [
    "build/eco1/tree/rtl/common/*.sv",
    "build/eco1/tree/rtl/lane/*.sv",
    "build/eco1/tree/rtl/top/*.sv"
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
      "build/eco1/tree/tb/dtx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tree/tests/cases/top"
    ],
    "timescale": "1ns/1ps",
    "seconds": 60,
    "plusargs": [
      "+test=workload +cases=build/eco1/tree/tests/cases/top",
      "+test=idle +cases=build/eco1/tree/tests/cases/top",
      "+test=adapt +cases=build/eco1/tree/tests/cases/top",
      "+test=capture_abort +cases=build/eco1/tree/tests/cases/top",
      "+test=apb_resets +part=start_cut,bbrst_glitch,sequence +cases=build/eco1/tree/tests/cases/top",
      "+test=streams +part=ready_in_reset,sequence +cases=build/eco1/tree/tests/cases/top",
      "+test=requests +cases=build/eco1/tree/tests/cases/top",
      "+test=adapt_gain +cases=build/eco1/tree/tests/cases/top",
      "+test=align_band +cases=build/eco1/tree/tests/cases/top",
      "+test=align_no_signal +cases=build/eco1/tree/tests/cases/top",
      "+test=align_reset +cases=build/eco1/tree/tests/cases/top",
      "+test=adapt_live +lclk_end=other +cases=build/eco1/tree/tests/cases/top"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/tree/model/dtx_model.py",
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
