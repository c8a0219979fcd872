`verilator_config
// kit models
lint_off -file "*/libs.ref/*"
// SEQ and NONSEQ differ only in ahb_trans[0]
lint_off -rule UNUSEDSIGNAL -file "*/ponrx_ahb_regs.v" -match "*ahb_trans*"
// the bridge answers other than word accesses with ERROR
lint_off -rule UNUSEDSIGNAL -file "*/ponrx_stats.v" -match "*reg_addr*"
