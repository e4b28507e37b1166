{
  "top": "hsr_tile",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_sample.sv",
    "rtl/hsr_bank.sv",
    "rtl/hsr_quad_stage.sv",
    "rtl/hsr_ret_stage.sv",
    "rtl/hsr_gather.sv",
    "rtl/hsr_surv_queue.sv",
    "rtl/hsr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hsr_tb",
    "files": [
      "rtl/hsr_clock_or.sv",
      "rtl/hsr_reset_sync.sv",
      "rtl/hsr_intake.sv",
      "rtl/hsr_quad_xbar.sv",
      "rtl/hsr_ret_xbar.sv",
      "rtl/hsr_ret_intake.sv",
      "rtl/hsr_merge.sv",
      "rtl/hsr_top.sv",
      "model/hsr_exact.sv",
      "model/hsr_ref.sv",
      "tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotcolumn",
      "+test=latency",
      "+test=shift",
      "+test=reset",
      "+test=backpressure",
      "+test=funcchange",
      "+test=conflict",
      "+test=wrap",
      "+test=origin",
      "+test=collide",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile2"
  },
  "spec": "doc/specification.rst",
  "model": "model/hsr_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsr_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}