{
  "top": "ccp_top",
  "files": [
    "rtl/ccp_pkg.sv",
    "rtl/ccp_clock_gate.sv",
    "rtl/ccp_sync.sv",
    "rtl/ccp_reset_bypass.sv",
    "rtl/ccp_reset_sync.sv",
    "rtl/ccp_sram_256x64.sv",
    "rtl/ccp_rf_128x64.sv",
    "rtl/ccp_clock_reset.sv",
    "rtl/ccp_ahb_slave.sv",
    "rtl/ccp_cfg_regs.sv",
    "rtl/ccp_cfg_seq.sv",
    "rtl/ccp_batch_buf.sv",
    "rtl/ccp_assembler.sv",
    "rtl/ccp_merge_cursor.sv",
    "rtl/ccp_merge_output.sv",
    "rtl/ccp_merge.sv",
    "rtl/ccp_fma.sv",
    "rtl/ccp_view_queue.sv",
    "rtl/ccp_view_cfg.sv",
    "rtl/ccp_view_sched_pick.sv",
    "rtl/ccp_view_sched_operand.sv",
    "rtl/ccp_view_sched.sv",
    "rtl/ccp_view_store.sv",
    "rtl/ccp_view_cull.sv",
    "rtl/ccp_view_result.sv",
    "rtl/ccp_view.sv",
    "rtl/ccp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ccp_top_tb",
    "files": [
      "tb/ccp_tb_fp32.sv",
      "tb/ccp_tb_model.sv",
      "tb/ccp_tb_env.sv",
      "tb/ccp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=all_views",
      "+test=backpressure",
      "+test=commit",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=errors",
      "+test=slot_reuse",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "ccp_view"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/ccp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_triangle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
