[tasks]
lists
pool harness cut
stamp harness
negative harness cut
bmc harness

[options]
lists: mode prove
lists: depth 3
pool: mode prove
stamp: mode prove
negative: mode bmc
negative: depth 40
bmc: mode bmc
bmc: depth 20
multiclock off
aigsmt z3
lists: timeout 2400
pool: timeout 2400
stamp: timeout 2400

[engines]
lists: smtbmc z3
pool: abc pdr
stamp: abc pdr
negative: abc bmc3
bmc: smtbmc z3

[script]
lists: read_slang --top ponrx_pool_lists -f lists_files
pool: read_slang --top ponrx_pool_proof -D QUEUE_TEST_ENABLE -G CHECK_STAMP=0 -G CUT_POOL=1 -f files
stamp: read_slang --top ponrx_pool_proof -D QUEUE_TEST_ENABLE -G CHECK_POOL=0 -f files
negative: read_slang --top ponrx_pool_proof -D QUEUE_TEST_ENABLE -G CHECK_STAMP=0 -G CUT_POOL=1 -G YIELD_LEVEL=4 -G POOL_BOUND=4 -f files
bmc: read_slang --top ponrx_pool_proof -D QUEUE_TEST_ENABLE -f files
lists: prep -flatten -top ponrx_pool_lists
harness: prep -flatten -top ponrx_pool_proof
# Registers behind the kit's gate become enable registers on clk, and none
# may be left on a gated clock, since multiclock off would clock it every cycle.
formalff -declockgate
opt_clean
lists: memory_map
select -assert-none t:$dlatch
select -assert-none t:$*dff* w:clk %co:+[CLK] %d
cut: cutpoint w:u_write_buffer.free_slot_ok w:*.u_ingress.candidate_ok

[file lists_files]
sg13g2_slgcp_1.sv
ponrx_clock_gate.v
ponrx_write_buffer.v
ponrx_pool_lists.sv

[file files]
sg13g2_slgcp_1.sv
ponrx_clock_gate.v
ponrx_port_parser.v
ponrx_queue_ingress.v
ponrx_write_buffer.v
ponrx_pool_proof.sv

[files]
tests/regs/sg13g2_slgcp_1.sv
build/r3/tree/rtl/ponrx_clock_gate.v
build/r3/tree/rtl/ponrx_port_parser.v
build/r3/tree/rtl/ponrx_queue_ingress.v
build/r3/tree/rtl/ponrx_write_buffer.v
tests/formal/ponrx_pool_lists.sv
tests/formal/ponrx_pool_proof.sv
