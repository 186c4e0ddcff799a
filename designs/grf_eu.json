{
  "top": "grf_eu",
  "files": [
    "rtl/grf_pkg.sv",
    "rtl/grf_bank.sv",
    "rtl/grf_clock_gate.sv",
    "rtl/grf_sync.sv",
    "rtl/grf_eu_bank_port.sv",
    "rtl/grf_eu_broadcast.sv",
    "rtl/grf_eu_decode.sv",
    "rtl/grf_eu_dest_pass.sv",
    "rtl/grf_eu_gather.sv",
    "rtl/grf_eu_issue.sv",
    "rtl/grf_eu_operand.sv",
    "rtl/grf_eu_pass_window.sv",
    "rtl/grf_eu_pipe.sv",
    "rtl/grf_eu_queue.sv",
    "rtl/grf_eu_region.sv",
    "rtl/grf_eu_result.sv",
    "rtl/grf_eu_return.sv",
    "rtl/grf_eu_scatter.sv",
    "rtl/grf_eu_scoreboard.sv",
    "rtl/grf_eu_send.sv",
    "rtl/grf_eu_span.sv",
    "rtl/grf_eu_tags.sv",
    "rtl/grf_eu_window.sv",
    "rtl/grf_eu_writeback.sv",
    "rtl/grf_eu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "grf_eu_tb",
    "files": [
      "model/grf_model_pkg.sv",
      "tb/grf_exec_pipe.sv",
      "tb/grf_eu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=compress",
      "+test=review",
      "+test=reset",
      "+test=credits",
      "+test=encodings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/grf_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grf_eu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}