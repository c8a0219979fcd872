[tasks]
declock guarded
multiclock
passthrough
guard guarded

[options]
mode prove
multiclock off
multiclock: multiclock on

[engines]
abc pdr

[script]
passthrough: read_slang --top ponrx_gate_check ponrx_formal_gate.v ponrx_gate_check.sv
~passthrough: read_slang --top ponrx_gate_check sg13g2_slgcp_1.sv ponrx_clock_gate.v ponrx_gate_check.sv
prep -flatten -top ponrx_gate_check
declock: formalff -declockgate
declock: opt_clean
declock: select -assert-none t:$dlatch
guarded: select -assert-none t:$*dff* w:clk %co:+[CLK] %d

[files]
tests/regs/sg13g2_slgcp_1.sv
build/r3/tree/rtl/ponrx_clock_gate.v
tests/formal/ponrx_formal_gate.v
tests/formal/ponrx_gate_check.sv
