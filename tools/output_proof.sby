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
prove: read_slang --top ponrx_output_proof -f files
negative: read_slang --top ponrx_output_proof -G HEADER_GAP=7 -f files
prep -flatten -top ponrx_output_proof
memory_map
opt -full
techmap
opt -fast
setundef -anyseq

[file files]
ponrx_queue_context.v
ponrx_out_arb.v
ponrx_output_proof.sv

[files]
rtl/ponrx_queue_context.v
rtl/ponrx_out_arb.v
tests/formal/ponrx_output_proof.sv
