{
  "top": "bce_tracker",
  "files": [
    "rtl/bce_tracker*.v",
    "rtl/bce_sram_64x64.v",
    "rtl/bce_clock_gate.v",
    "rtl/bce_cfg_xfer.v",
    "rtl/bce_sync2.v",
    "rtl/bce_ring_node.v"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dunnart_bce_tb",
    "files": [
      "rtl/dunnart_bce.v",
      "rtl/bce_top_*.v",
      "rtl/bce_reset_sync.v",
      "rtl/bce_bank*.v",
      "rtl/bce_sram_128x64.v",
      "tb/bce_ref_model.sv",
      "tb/bce_traffic.sv",
      "tb/dunnart_bce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "instance": "dut.u_tracker",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bce_tracker.tcl",
    "sdc": [
      "constraints/bce_tracker.sdc"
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
