{
  "top": "sbuf",
  "files": [
    "rtl/sbuf_sync.v",
    "rtl/sbuf_reset_sync.v",
    "rtl/sbuf_clock_gate.v",
    "rtl/sbuf_sram_256x128.v",
    "rtl/sbuf_sram_256x64.v",
    "rtl/sbuf_ingress_fifo.v",
    "rtl/sbuf_packer.v",
    "rtl/sbuf_segment_alloc.v",
    "rtl/sbuf_read_select.v",
    "rtl/sbuf_bank_array.v",
    "rtl/sbuf_row_index.v",
    "rtl/sbuf_spill_fill.v",
    "rtl/sbuf_unpack_engine.v",
    "rtl/sbuf_refill_dispatch.v",
    "rtl/sbuf_refill_port.v",
    "rtl/sbuf_ring_node.v",
    "rtl/sbuf_regs.v",
    "rtl/sbuf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sb",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_rec",
      "period_ns": 1.875,
      "target_ns": 1.875
    },
    {
      "port": "clk_ed",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sb_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ed_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbuf_tb",
    "files": [
      "tb/sbuf_model.sv",
      "tb/sbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=spill",
      "+test=large_row",
      "+test=reset_ed",
      "+test=reset_sb",
      "+test=reset_rec",
      "+test=reset_ring",
      "+test=collide",
      "+test=axi_error",
      "+test=ring_regs",
      "+test=wavefront"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sbuf_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/sbuf_func.sdc",
      "constraints/sbuf_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refill_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Cost Instruction Set for Bit Stream Process",
      "MPEG-2 decoder chip HDM8211M",
      "Implementation of a digital audio decoder chip"
    ]
  }
}
