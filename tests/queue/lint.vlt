`verilator_config
// kit models
lint_off -file "*/libs.ref/*"
// the host port decodes entry and half only; bits [31:23] of a low-word write are dropped
lint_off -rule UNUSEDSIGNAL -file "*/ponrx_queue_context.v" -match "*host_addr*"
lint_off -rule UNUSEDSIGNAL -file "*/ponrx_queue_context.v" -match "*host_wdata*"
// the link table holds six bits of cell in each sixteen-bit word
lint_off -rule UNUSEDSIGNAL -file "*/ponrx_queue_context.v" -match "*link_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*/ponrx_out_arb.v" -match "*link_rdata*"
// header bits [63:59] are zero
lint_off -rule UNUSEDSIGNAL -file "*/ponrx_out_arb.v" -match "*header_now*"
