-DFUNCTIONAL
rtl/ponrx_ahb_regs.v
rtl/ponrx_stats.v
rtl/ponrx_sync.v
rtl/ponrx_clock_gate.v
rtl/ponrx_sram_512x64.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/regs/sg13g2_slgcp_1.sv
tests/regs/regs_tb.sv
