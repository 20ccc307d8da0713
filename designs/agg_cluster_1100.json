{
  "top": "agg_cluster",
  "files": [
    "rtl/common/agg_clock_gate.sv",
    "rtl/common/agg_reset_sync.sv",
    "rtl/common/agg_sync.sv",
    "rtl/common/agg_sram_table.sv",
    "rtl/common/agg_sram_bitmap.sv",
    "rtl/common/agg_sram_egress.sv",
    "rtl/bank/agg_bank_fifo.sv",
    "rtl/bank/agg_bank_cmd_queue.sv",
    "rtl/bank/agg_bank_walker.sv",
    "rtl/bank/agg_bank_issue.sv",
    "rtl/bank/agg_bank_table.sv",
    "rtl/bank/agg_bank_valid.sv",
    "rtl/bank/agg_bank_lookup.sv",
    "rtl/bank/agg_bank_merge.sv",
    "rtl/bank/agg_bank.sv",
    "rtl/top/agg_counter.sv",
    "rtl/top/agg_repeater.sv",
    "rtl/top/agg_head_buffer.sv",
    "rtl/top/agg_partial_lane.sv",
    "rtl/top/agg_watermark.sv",
    "rtl/top/agg_ingest.sv",
    "rtl/top/agg_steer.sv",
    "rtl/top/agg_merge.sv",
    "rtl/top/agg_egress.sv",
    "rtl/top/agg_reg_host.sv",
    "rtl/top/agg_reg_core.sv",
    "rtl/top/agg_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agg_cluster_tb",
    "files": [
      "model/agg_model_pkg.sv",
      "tb/agg_random_pkg.sv",
      "tb/agg_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wait",
      "+test=review",
      "+test=capacity",
      "+test=watermark",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agg_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "agg_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/agg_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
