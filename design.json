{
  "top": "aer_top",
  "files": [
    "rtl/aer_pkg.sv",
    "rtl/aer_sync.sv",
    "rtl/aer_reset_sync.sv",
    "rtl/aer_clock_gate.sv",
    "rtl/aer_sram_512x64.sv",
    "rtl/aer_reg_if.sv",
    "rtl/aer_registers.sv",
    "rtl/aer_frame_control.sv",
    "rtl/aer_column_arbiter.sv",
    "rtl/aer_merge_fifo.sv",
    "rtl/aer_merge_select.sv",
    "rtl/aer_merge_take.sv",
    "rtl/aer_merge_node.sv",
    "rtl/aer_merge_tree.sv",
    "rtl/aer_merge_stage.sv",
    "rtl/aer_merge_root.sv",
    "rtl/aer_bank_queue.sv",
    "rtl/aer_bank_router.sv",
    "rtl/aer_hist_bank.sv",
    "rtl/aer_bank_channel.sv",
    "rtl/aer_readout.sv",
    "rtl/aer_formatter.sv",
    "rtl/aer_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aer_tb",
    "files": [
      "tb/aer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=events",
      "+test=latency",
      "+test=ordering",
      "+test=backpressure",
      "+test=histogram",
      "+test=registers",
      "+test=resets",
      "+test=codes",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aer_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aer_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "events_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
