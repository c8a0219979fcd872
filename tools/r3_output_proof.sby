[tasks]
prove
negative

[options]
mode prove
multiclock off
timeout 2400
aigsmt z3
negative: aigsmt none

[engines]
abc pdr

[script]
prove: read_slang --top ponrx_output_proof -D QUEUE_TEST_ENABLE -f files
negative: read_slang --top ponrx_output_proof -D QUEUE_TEST_ENABLE -G HEADER_GAP=7 -f files
prep -flatten -top ponrx_output_proof
# Registers behind the kit's gate become enable registers on clk, and none
# may be left on a gated clock, since multiclock off would clock it every cycle.
formalff -declockgate
opt_clean
memory_map
select -assert-none t:$dlatch
select -assert-none t:$*dff* w:clk %co:+[CLK] %d
opt -full
techmap
opt -fast
setundef -anyseq

[file files]
sg13g2_slgcp_1.sv
ponrx_clock_gate.v
ponrx_queue_context.v
ponrx_out_arb.v
ponrx_output_proof.sv

[files]
tests/regs/sg13g2_slgcp_1.sv
build/r3/tree/rtl/ponrx_clock_gate.v
build/r3/tree/rtl/ponrx_queue_context.v
build/r3/tree/rtl/ponrx_out_arb.v
tests/formal/ponrx_output_proof.sv
