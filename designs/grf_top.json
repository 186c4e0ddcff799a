{
  "top": "grf_top",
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
    "rtl/grf_eu.sv",
    "rtl/grf_reset_sync.sv",
    "rtl/grf_top_counters.sv",
    "rtl/grf_top_csr.sv",
    "rtl/grf_top_dispatch.sv",
    "rtl/grf_top_dispatch_relay.sv",
    "rtl/grf_top_fabric_stage.sv",
    "rtl/grf_top_link.sv",
    "rtl/grf_top_return.sv",
    "rtl/grf_top_return_relay.sv",
    "rtl/grf_top_send.sv",
    "rtl/grf_top_send_relay.sv",
    "rtl/grf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "csr_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grf_top_tb",
    "files": [
      "model/grf_model_pkg.sv",
      "tb/grf_top_bench_pkg.sv",
      "tb/grf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=fabric",
      "+test=csr",
      "+test=reset",
      "+test=credits",
      "+test=send",
      "+test=return",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/grf_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "grf_eu"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grf_top.func.sdc"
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