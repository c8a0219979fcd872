# Formal proofs of the write-behind buffer's pool bound in SymbiYosys, one
# task a target so that make -j4 runs them side by side on one core each.
# A task passes only when sby ends with PASS (negative runs: FAIL); a
# time-out, an error or an undecided engine fails the target.

PROOF_BUILD ?= build/proof
PROOF_INPUTS := tests/formal/ponrx_formal_gate.v tests/formal/ponrx_pool_proof.sv \
                tests/formal/ponrx_pool_lists.sv tests/formal/ponrx_output_proof.sv \
                rtl/ponrx_port_parser.v rtl/ponrx_queue_ingress.v rtl/ponrx_write_buffer.v \
                rtl/ponrx_queue_context.v rtl/ponrx_out_arb.v

PROOF_POSITIVE := output_proof.prove pool_proof.lists pool_proof.pool pool_proof.stamp pool_proof.bmc
PROOF_NEGATIVE := output_proof.negative pool_proof.negative

.PHONY: proof-pool proof-pool-negative

proof-pool: $(addprefix proof-pass-,$(PROOF_POSITIVE))

proof-pool-negative: $(addprefix proof-fail-,$(PROOF_NEGATIVE))

# target name: proof-pass-FILE.TASK, with tools/FILE.sby
# and an optional second argument, the build folder
proof-run = file=$(basename $(1)); task=$(subst .,,$(suffix $(1))); dir=$(or $(2),$(PROOF_BUILD)); \
    mkdir -p $$dir; \
    sby -f -d $$dir/$$file-$$task tools/$$file.sby $$task > $$dir/$$file-$$task.log 2>&1; \
    status=$$(cut -d ' ' -f 1 $$dir/$$file-$$task/status 2>/dev/null || echo MISSING); \
    grep -h "summary:" $$dir/$$file-$$task.log | grep -v "process time"; \
    echo "$$file $$task: $$status"

proof-pass-%: $(PROOF_INPUTS) tools/output_proof.sby tools/pool_proof.sby
	@$(call proof-run,$*); test "$$status" = PASS

proof-fail-%: $(PROOF_INPUTS) tools/output_proof.sby tools/pool_proof.sby
	@$(call proof-run,$*); test "$$status" = FAIL

# Release 3.0
# The same harnesses on the 3.0 tree. Its gated registers are meant to hold
# while their enable is low, so the gate is the kit's cell model and each
# register behind it becomes an enable register on clk before the proof.
# The gate check shows that rewrite on one gated register with and one
# without a reset: it must pass, also against the latch and gate under
# multiclock on, and fail with the gate that passes the clock. Its guard
# task must stop on a register left on a gated clock.
R3_PROOF_BUILD := $(R3)/proof
R3_PROOF_INPUTS := tests/regs/sg13g2_slgcp_1.sv tests/formal/ponrx_formal_gate.v tests/formal/ponrx_gate_check.sv \
                   tests/formal/ponrx_pool_proof.sv tests/formal/ponrx_pool_lists.sv tests/formal/ponrx_output_proof.sv \
                   tools/gate_check.sby tools/r3_output_proof.sby tools/r3_pool_proof.sby $(R3)/design.json

R3_PROOF_POSITIVE := gate_check.declock gate_check.multiclock $(addprefix r3_,$(PROOF_POSITIVE))
R3_PROOF_NEGATIVE := gate_check.passthrough $(addprefix r3_,$(PROOF_NEGATIVE))

.PHONY: r3-proof r3-proof-negative

r3-proof: $(addprefix r3-proof-pass-,$(R3_PROOF_POSITIVE))

r3-proof-negative: $(addprefix r3-proof-fail-,$(R3_PROOF_NEGATIVE)) r3-proof-guard

r3-proof-pass-%: $(R3_PROOF_INPUTS)
	@$(call proof-run,$*,$(R3_PROOF_BUILD)); test "$$status" = PASS

r3-proof-fail-%: $(R3_PROOF_INPUTS)
	@$(call proof-run,$*,$(R3_PROOF_BUILD)); test "$$status" = FAIL

r3-proof-guard: $(R3_PROOF_INPUTS)
	@$(call proof-run,gate_check.guard,$(R3_PROOF_BUILD)); test "$$status" = ERROR && \
	    grep "selection is not empty" $(R3_PROOF_BUILD)/gate_check-guard.log
