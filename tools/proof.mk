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
proof-run = file=$(basename $(1)); task=$(subst .,,$(suffix $(1))); \
    mkdir -p $(PROOF_BUILD); \
    sby -f -d $(PROOF_BUILD)/$$file-$$task tools/$$file.sby $$task > $(PROOF_BUILD)/$$file-$$task.log 2>&1; \
    status=$$(cut -d ' ' -f 1 $(PROOF_BUILD)/$$file-$$task/status 2>/dev/null || echo MISSING); \
    grep -h "summary:" $(PROOF_BUILD)/$$file-$$task.log | grep -v "process time"; \
    echo "$$file $$task: $$status"

proof-pass-%: $(PROOF_INPUTS) tools/output_proof.sby tools/pool_proof.sby
	@$(call proof-run,$*); test "$$status" = PASS

proof-fail-%: $(PROOF_INPUTS) tools/output_proof.sby tools/pool_proof.sby
	@$(call proof-run,$*); test "$$status" = FAIL
