-DFUNCTIONAL
rtl/ponrx_queue_mgr.v
rtl/ponrx_queue_ingress.v
rtl/ponrx_queue_context.v
rtl/ponrx_write_buffer.v
rtl/ponrx_out_arb.v
rtl/ponrx_sram_512x64.v
rtl/ponrx_sram_256x16.v
rtl/ponrx_clock_gate.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/queue/queue_mgr_tb.sv
