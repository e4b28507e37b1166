{
  "top": "hsr_top",
  "files": [
    "build/eco/prebin/rtl/hsr_pkg.sv",
    "build/eco/prebin/rtl/hsr_clock_gate.sv",
    "build/eco/prebin/rtl/hsr_sample.sv",
    "build/eco/prebin/rtl/hsr_bank.sv",
    "build/eco/prebin/rtl/hsr_quad_stage.sv",
    "build/eco/prebin/rtl/hsr_ret_stage.sv",
    "build/eco/prebin/rtl/hsr_gather.sv",
    "build/eco/prebin/rtl/hsr_surv_queue.sv",
    "build/eco/prebin/rtl/hsr_tile.sv",
    "build/eco/prebin/rtl/hsr_clock_or.sv",
    "build/eco/prebin/rtl/hsr_reset_sync.sv",
    "build/eco/prebin/rtl/hsr_intake.sv",
    "build/eco/prebin/rtl/hsr_quad_xbar.sv",
    "build/eco/prebin/rtl/hsr_ret_xbar.sv",
    "build/eco/prebin/rtl/hsr_ret_intake.sv",
    "build/eco/prebin/rtl/hsr_merge.sv",
    "build/eco/prebin/rtl/hsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "scan_clk0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hsr_tb",
    "files": [
      "build/eco/prebin/model/hsr_exact.sv",
      "build/eco/prebin/model/hsr_ref.sv",
      "build/eco/prebin/tb/hsr_tb.sv"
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/prebin/model/hsr_ref.sv",
  "macros": [
    "hsr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsr_top.sdc"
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
