rtl/sbuf_sync.v
rtl/sbuf_reset_sync.v
rtl/sbuf_clock_gate.v
rtl/sbuf_sram_256x128.v
rtl/sbuf_sram_256x64.v
rtl/sbuf_ingress_fifo.v
rtl/sbuf_packer.v
rtl/sbuf_segment_alloc.v
rtl/sbuf_read_select.v
rtl/sbuf_bank_array.v
rtl/sbuf_row_index.v
rtl/sbuf_spill_fill.v
rtl/sbuf_unpack_engine.v
rtl/sbuf_refill_dispatch.v
rtl/sbuf_refill_port.v
rtl/sbuf_ring_node.v
rtl/sbuf_regs.v
rtl/sbuf.v
