# Queue manager, write-behind buffer and output arbiter: lint, unit
# testbench in both simulators, checks on bad input, synthesis alone

QUEUE_BUILD := build/queue
QUEUE_FILES := tests/queue/files.f
QUEUE_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
QUEUE_CELLS := -v $(QUEUE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(QUEUE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
QUEUE_TESTS := basic random drain single overflow depth collide host init pool
QUEUE_SEEDS := 1 2 3
QUEUE_RTL   := $(filter rtl/%,$(shell cat $(QUEUE_FILES)))
QUEUE_POPPY := poppy sim -f $(QUEUE_FILES) $(QUEUE_CELLS) --timescale 1ns/1ps --top queue_mgr_tb

.PHONY: lint-queue test-queue test-queue-poppy test-queue-verilator test-queue-negative synth-queue drain-queue-ports

lint-queue:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps tests/queue/lint.vlt $(QUEUE_RTL) \
	    $(QUEUE_CELLS) $(QUEUE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(QUEUE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	    $(QUEUE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    --top-module ponrx_queue_mgr

# A run passes when the simulator exits 0 and the last line before the
# simulator's own report is BENCH PASS. A bad input passes only when the
# run fails with the named message.
QUEUE_CHECK := check() { log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then echo "pass $$log"; \
    else echo "FAIL $$log"; tail -n 5 $$log; failed=1; fi; }; \
    caught() { log=$$1; message=$$2; shift 2; "$$@" > $$log 2>&1; \
    if grep -q "BENCH FAIL" $$log && grep -q "$$message" $$log; then echo "pass $$log (caught)"; \
    else echo "FAIL $$log: the check did not fire"; failed=1; fi; }; failed=0

test-queue-poppy:
	@mkdir -p $(QUEUE_BUILD)/logs
	@$(QUEUE_CHECK); \
	for test in $(QUEUE_TESTS); do \
	    for seed in $(QUEUE_SEEDS); do \
	        check $(QUEUE_BUILD)/logs/poppy_$${test}_$$seed.log \
	            $(QUEUE_POPPY) --seed $$seed +test=$$test +seed=$$seed; \
	    done; \
	done; \
	exit $$failed

$(QUEUE_BUILD)/verilator/queue_mgr_tb: $(QUEUE_FILES) tests/queue/queue_mgr_tb.sv $(QUEUE_RTL)
	@mkdir -p $(QUEUE_BUILD)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -f $(QUEUE_FILES) $(QUEUE_CELLS) --top-module queue_mgr_tb \
	    -Mdir $(QUEUE_BUILD)/verilator/obj -o ../queue_mgr_tb > $(QUEUE_BUILD)/verilator/build.log 2>&1 \
	    || { tail -n 20 $(QUEUE_BUILD)/verilator/build.log; exit 1; }

test-queue-verilator: $(QUEUE_BUILD)/verilator/queue_mgr_tb
	@mkdir -p $(QUEUE_BUILD)/logs
	@$(QUEUE_CHECK); \
	for test in $(QUEUE_TESTS); do \
	    for seed in $(QUEUE_SEEDS); do \
	        check $(QUEUE_BUILD)/logs/verilator_$${test}_$$seed.log \
	            $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=$$test +seed=$$seed; \
	    done; \
	done; \
	exit $$failed

test-queue-negative: $(QUEUE_BUILD)/verilator/queue_mgr_tb
	@mkdir -p $(QUEUE_BUILD)/logs
	@$(QUEUE_CHECK); \
	caught $(QUEUE_BUILD)/logs/bad_word.log "differs\|bytes out" \
	    $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=basic +inject=word; \
	caught $(QUEUE_BUILD)/logs/bad_burst.log "staging word overwritten" \
	    $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=basic +inject=burst; \
	caught $(QUEUE_BUILD)/logs/bad_cells.log "queued cells" \
	    $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=basic +inject=cells; \
	caught $(QUEUE_BUILD)/logs/bad_depth.log "depth limit on entry\|commit on entry" \
	    $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=depth +inject=limit; \
	caught $(QUEUE_BUILD)/logs/bad_drain.log "drain below one beat per cycle" \
	    $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=drain +inject=yield; \
	caught $(QUEUE_BUILD)/logs/bad_short_drain.log "short-frame drain below one beat per cycle" \
	    $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=drain +inject=short; \
	caught $(QUEUE_BUILD)/logs/bad_pool.log "below 29" \
	    $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=pool +rounds=1 +inject=spread; \
	exit $$failed

test-queue: lint-queue test-queue-poppy test-queue-verilator test-queue-negative

# drain with only the first N ports backlogged, no pass limit below four
drain-queue-ports: $(QUEUE_BUILD)/verilator/queue_mgr_tb
	@mkdir -p $(QUEUE_BUILD)/logs
	@$(QUEUE_CHECK); \
	for ports in 1 2 3 4; do \
	    for seed in $(QUEUE_SEEDS); do \
	        check $(QUEUE_BUILD)/logs/verilator_drain_ports$${ports}_$$seed.log \
	            $(QUEUE_BUILD)/verilator/queue_mgr_tb +test=drain +seed=$$seed +ports=$$ports; \
	        grep '^FIGURE' $(QUEUE_BUILD)/logs/verilator_drain_ports$${ports}_$$seed.log; \
	    done; \
	done; \
	exit $$failed

# synthesis alone at the slow corner, then timing of the netlist
synth-queue: $(QUEUE_BUILD)/synth/ponrx_queue_mgr.v
	@cat $(QUEUE_BUILD)/synth/counts.txt

$(QUEUE_BUILD)/synth/ponrx_queue_mgr.v: tools/queue_synth.tcl tests/queue/queue_mgr.sdc $(QUEUE_RTL)
	@mkdir -p $(QUEUE_BUILD)/synth
	gatesyn tools/queue_synth.tcl out=$(QUEUE_BUILD)/synth sdc=tests/queue/queue_mgr.sdc $(QUEUE_RTL) \
	    > $(QUEUE_BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(QUEUE_BUILD)/synth/synth.log; exit 1; }
	sta -no_splash -exit tests/queue/queue_sta.tcl > $(QUEUE_BUILD)/synth/sta.log 2>&1 \
	    || { tail -n 20 $(QUEUE_BUILD)/synth/sta.log; exit 1; }
