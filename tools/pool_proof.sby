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
lists: read_slang --top ponrx_pool_lists ponrx_write_buffer.v ponrx_formal_gate.v ponrx_pool_lists.sv
pool: read_slang --top ponrx_pool_proof -G CHECK_STAMP=0 -G CUT_POOL=1 -f files
stamp: read_slang --top ponrx_pool_proof -G CHECK_POOL=0 -f files
negative: read_slang --top ponrx_pool_proof -G CHECK_STAMP=0 -G CUT_POOL=1 -G YIELD_LEVEL=4 -G POOL_BOUND=4 -f files
bmc: read_slang --top ponrx_pool_proof -f files
lists: prep -flatten -top ponrx_pool_lists
lists: memory_map
harness: prep -flatten -top ponrx_pool_proof
cut: cutpoint w:u_write_buffer.free_slot_ok w:*.u_ingress.candidate_ok

[file files]
ponrx_port_parser.v
ponrx_queue_ingress.v
ponrx_write_buffer.v
ponrx_formal_gate.v
ponrx_pool_proof.sv

[files]
rtl/ponrx_port_parser.v
rtl/ponrx_queue_ingress.v
rtl/ponrx_write_buffer.v
tests/formal/ponrx_formal_gate.v
tests/formal/ponrx_pool_lists.sv
tests/formal/ponrx_pool_proof.sv
