{
  "top": "treherne_bf",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tref_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "treherne_bf_tb",
    "files": [
      "model/treherne_bf_model.sv",
      "tb/treherne_bf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle_runs",
      "+test=delays",
      "+test=schedule",
      "+test=status",
      "+test=saturation",
      "+test=core_reset",
      "+test=tref_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/treherne_bf_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "bf_subarray"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/treherne_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
