{
  "top": "dunnart_bce",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0714,
      "target_ns": 1.0714
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunnart_bce_tb",
    "files": [
      "tb/bce_ref_model.sv",
      "tb/bce_traffic.sv",
      "tb/dunnart_bce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=flush",
      "+test=train",
      "+test=retire",
      "+test=priority",
      "+test=ring",
      "+test=conflict",
      "+test=rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bce_ref_model.sv",
  "macros": [
    "bce_bank",
    "bce_tracker",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/dunnart_bce.tcl",
    "sdc": [
      "constraints/dunnart_bce.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Strategies for Enhancing Throughput and Fairness in SMT Processors"
    ]
  }
}
