rtl/ponrx_sync.v
rtl/ponrx_reset_sync.v
rtl/ponrx_clock_gate.v
rtl/ponrx_clock_mux.v
rtl/ponrx_sram_512x64.v
rtl/ponrx_sram_256x16.v
rtl/ponrx_time_base.v
rtl/ponrx_decode_8b10b.v
rtl/ponrx_lane_rx.v
rtl/ponrx_elastic_buf.v
rtl/ponrx_port_parser.v
rtl/ponrx_report_extract.v
rtl/ponrx_queue_ingress.v
rtl/ponrx_queue_context.v
rtl/ponrx_write_buffer.v
rtl/ponrx_out_arb.v
rtl/ponrx_queue_mgr.v
rtl/ponrx_stats.v
rtl/ponrx_ahb_regs.v
rtl/ponrx.v
