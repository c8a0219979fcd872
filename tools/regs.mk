# Register bridge and statistics: lint, unit testbench and synthesis alone

REGS_BUILD  := build/regs
REGS_FILES  := tests/regs/files.f
REGS_TESTS  := registers errors table clear_stream host_reset core_reset both_resets
REGS_PHASES := 0 1000 2000 3000 4000 5000 6000 7000
REGS_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REGS_POPPY  := poppy sim -f $(REGS_FILES) --top regs_tb --timescale 1ns/1ps

.PHONY: lint-regs test-regs test-regs-poppy test-regs-verilator test-regs-negative synth-regs

lint-regs:
	verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps tests/regs/lint.vlt \
	    rtl/ponrx_ahb_regs.v rtl/ponrx_sync.v --top-module ponrx_ahb_regs
	verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps tests/regs/lint.vlt \
	    rtl/ponrx_stats.v rtl/ponrx_clock_gate.v rtl/ponrx_sram_512x64.v \
	    $(REGS_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(REGS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    tests/regs/sg13g2_slgcp_1.sv --top-module ponrx_stats

# A run passes when the simulator exits 0 and its last line, leaving out
# the simulator's own report, is BENCH PASS.
# A bad input passes only when the run fails with the named check.
REGS_CHECK := check() { log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then echo "pass $$log"; \
    else echo "FAIL $$log"; tail -n 5 $$log; failed=1; fi; }; \
    caught() { log=$$1; message=$$2; shift 2; "$$@" > $$log 2>&1; status=$$?; \
    if [ $$status -ne 0 ] && grep -q "FAIL $$message" $$log; then echo "pass $$log (caught)"; \
    else echo "FAIL $$log: the check did not fire"; failed=1; fi; }; failed=0

test-regs-poppy:
	@mkdir -p $(REGS_BUILD)/logs
	@$(REGS_CHECK); \
	for test in $(REGS_TESTS); do \
	    for phase in $(REGS_PHASES); do \
	        check $(REGS_BUILD)/logs/poppy_$${test}_$$phase.log \
	            $(REGS_POPPY) --seed $${phase}1 +test=$$test +phase_ps=$$phase; \
	    done; \
	    check $(REGS_BUILD)/logs/poppy_$${test}_swapped.log \
	        $(REGS_POPPY) --seed 7 +test=$$test +hclk_ps=8000 +core_ps=10000 +phase_ps=3300; \
	done; \
	for seed in 11 12 13 14; do \
	    check $(REGS_BUILD)/logs/poppy_both_resets_random$$seed.log \
	        $(REGS_POPPY) --seed $$seed --two-state=random:$$seed \
	        --two-state-module ponrx_ahb_regs --two-state-module ponrx_stats \
	        +test=both_resets +phase_ps=$${seed}00; \
	done; \
	exit $$failed

$(REGS_BUILD)/verilator/regs_tb: $(REGS_FILES) tests/regs/regs_tb.sv tests/regs/sg13g2_slgcp_1.sv \
        rtl/ponrx_ahb_regs.v rtl/ponrx_stats.v
	@mkdir -p $(REGS_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique \
	    -Wno-fatal -Wno-lint -Wno-style -f $(REGS_FILES) --top-module regs_tb \
	    -Mdir $(REGS_BUILD)/verilator -o regs_tb > $(REGS_BUILD)/verilator.log 2>&1

test-regs-verilator: $(REGS_BUILD)/verilator/regs_tb
	@mkdir -p $(REGS_BUILD)/logs
	@$(REGS_CHECK); \
	for test in $(REGS_TESTS); do \
	    check $(REGS_BUILD)/logs/verilator_$$test.log $< +test=$$test +seed=5 +phase_ps=2500; \
	done; \
	for seed in 21 22; do \
	    check $(REGS_BUILD)/logs/verilator_both_resets_random$$seed.log \
	        $< +test=both_resets +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed; \
	done; \
	exit $$failed

test-regs-negative: $(REGS_BUILD)/verilator/regs_tb
	@mkdir -p $(REGS_BUILD)/logs
	@$(REGS_CHECK); \
	caught $(REGS_BUILD)/logs/bad_short_reset.log "core reset held 15" \
	    $(REGS_POPPY) +test=core_reset +inject=short_reset; \
	caught $(REGS_BUILD)/logs/bad_payload.log "request payload changed" \
	    $(REGS_POPPY) +test=registers +inject=payload; \
	caught $(REGS_BUILD)/logs/bad_response.log "response data changed" \
	    $(REGS_POPPY) +test=registers +inject=response; \
	caught $(REGS_BUILD)/logs/bad_model.log "read 0x0100" \
	    $(REGS_POPPY) +test=registers +inject=model; \
	caught $(REGS_BUILD)/logs/bad_burst.log "read 0x296" \
	    $(REGS_POPPY) +test=table +burst=18; \
	caught $(REGS_BUILD)/logs/bad_payload_verilator.log "request payload changed" \
	    $< +test=registers +inject=payload; \
	exit $$failed

test-regs: lint-regs test-regs-poppy test-regs-verilator test-regs-negative

# Each unit alone at the slow corner, with 0.6 ns of the period kept for
# layout. A negative or missing worst slack fails.
synth-regs:
	@mkdir -p $(REGS_BUILD)/synth
	@for top in ponrx_ahb_regs ponrx_stats; do \
	    gatesyn --run-record $(REGS_BUILD)/synth/$$top.run.json tools/regs_synth.tcl $$top \
	        > $(REGS_BUILD)/synth/$$top.log 2>&1 || { tail -n 5 $(REGS_BUILD)/synth/$$top.log; exit 1; }; \
	    grep FLOW-040 $(REGS_BUILD)/synth/$$top.log; \
	    awk '/^worst slack/ { found = 1; if ($$3 < 0) bad = 1 } END { exit !found || bad }' \
	        $(REGS_BUILD)/synth/$$top.results.rpt || { echo "FAIL $$top: negative slack"; exit 1; }; \
	done
