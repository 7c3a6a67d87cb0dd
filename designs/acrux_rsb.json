{
  "top": "acrux_rsb",
  "files": [
    "rtl/rsb_pkg.sv",
    "rtl/rsb_sram_128x64.sv",
    "rtl/rsb_clock_gate.sv",
    "rtl/rsb_sync.sv",
    "rtl/rsb_slice_init.sv",
    "rtl/rsb_op_lane.sv",
    "rtl/rsb_nack_pipe.sv",
    "rtl/rsb_state_store.sv",
    "rtl/rsb_bitmap.sv",
    "rtl/rsb_queue_store.sv",
    "rtl/rsb_free_list.sv",
    "rtl/rsb_node_table.sv",
    "rtl/rsb_scheduler.sv",
    "rtl/rsb_dequeue.sv",
    "rtl/rsb_fetch_buffer.sv",
    "rtl/rsb_slice.sv",
    "rtl/rsb_shift_queue.sv",
    "rtl/rsb_port_queue.sv",
    "rtl/rsb_reset.sv",
    "rtl/rsb_ingress.sv",
    "rtl/rsb_slice_port.sv",
    "rtl/rsb_fetch_merge.sv",
    "rtl/rsb_regs.sv",
    "rtl/acrux_rsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acrux_rsb_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/rsb_ref_model.sv",
      "tb/acrux_rsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=dup_stale",
      "+test=reopen",
      "+test=exhaust",
      "+test=bank_stream",
      "+test=idle",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=workload",
      "+test=virus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "rsb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acrux_rsb/config.mk",
    "sdc": [
      "constraints/acrux_rsb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nack_gfps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
