# Top-level testbench: every run in Poppy, in Verilator as sign-off builds it,
# from random and all-ones start states, and on injected faults

BENCH_BUILD := build/bench
BENCH_TB    := tb/ponrx_tb_pkg.sv tb/ponrx_lane_driver.sv tb/ponrx_ahb_master.sv tb/ponrx_model.sv tb/ponrx_tb.sv
BENCH_RTL   := $(shell cat flow/rtl.f)
BENCH_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_CELLS := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
               $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_SRC   := $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS)
BENCH_RUNS  := workload single_port errors report collide lock_loss \
               reset_core reset_lane reset_ahb reset_all ahb phase

# Runs beyond the sign-off bench, which takes at most twelve: the sweep
# with rx_lock rising together with rx_sigdet, alone (run realign-1). The
# reset_lane run holds the same sweep (run bench-3).
BENCH_EXTRA := lock_at_once

BENCH_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                   --top-module ponrx_tb

# A run passes when the simulator exits 0 and its last line, leaving out the
# simulators' own closing lines, is BENCH PASS. An injected fault passes only when
# the run fails with the named message.
BENCH_CHECK := check() { log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(grep -v '^- \|^poppy: ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
        echo "pass $$log $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
    else echo "FAIL $$log"; grep -v '^- ' $$log | tail -n 5; failed=1; fi; }; \
    caught() { log=$$1; message=$$2; shift 2; "$$@" > $$log 2>&1; \
    if grep -q "BENCH FAIL.*$$message" $$log; then echo "pass $$log (caught)"; \
    else echo "FAIL $$log: the check did not fire"; failed=1; fi; }; failed=0

.PHONY: bench bench-verilator bench-random bench-inject

# Each run from the four-state start, then the joint reset run from random
# two-state values in the design.
BENCH_POPPY := poppy sim --threads 4 $(BENCH_SRC) -DFUNCTIONAL --top ponrx_tb --seed 1

bench:
	@mkdir -p $(BENCH_BUILD)/logs
	@$(BENCH_CHECK); \
	for run in $(BENCH_RUNS) $(BENCH_EXTRA); do \
	    check $(BENCH_BUILD)/logs/poppy_$$run.log $(BENCH_POPPY) +test=$$run; \
	done; \
	for start in 2 3; do \
	    check $(BENCH_BUILD)/logs/poppy_random$${start}_reset_all.log \
	        $(BENCH_POPPY) --two-state=random:$$start --two-state-module ponrx +test=reset_all +seed=$$start; \
	done; exit $$failed

$(BENCH_BUILD)/obj/Vponrx_tb: $(BENCH_SRC)
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/obj $(BENCH_SRC) > $(BENCH_BUILD)/verilator.log 2>&1 \
	    || (tail -n 20 $(BENCH_BUILD)/verilator.log; exit 1)

$(BENCH_BUILD)/obj_random/Vponrx_tb: $(BENCH_SRC)
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --x-assign unique --x-initial unique -Mdir $(BENCH_BUILD)/obj_random $(BENCH_SRC) \
	    > $(BENCH_BUILD)/verilator_random.log 2>&1 || (tail -n 20 $(BENCH_BUILD)/verilator_random.log; exit 1)

# sign-off adds +period_ns of the first clock last, and allows 40 s for all runs
bench-verilator: $(BENCH_BUILD)/obj/Vponrx_tb
	@mkdir -p $(BENCH_BUILD)/logs
	@$(BENCH_CHECK); start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS) $(BENCH_EXTRA); do \
	    check $(BENCH_BUILD)/logs/verilator_$$run.log $< +test=$$run +period_ns=8.0; \
	done; \
	echo "all runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; exit $$failed

# every register and memory from random values (2) and from all ones (1)
bench-random: $(BENCH_BUILD)/obj_random/Vponrx_tb
	@mkdir -p $(BENCH_BUILD)/logs
	@$(BENCH_CHECK); \
	for start in 1 2; do \
	    for run in $(BENCH_RUNS) $(BENCH_EXTRA); do \
	        check $(BENCH_BUILD)/logs/random$${start}_$$run.log $< +test=$$run +period_ns=8.0 \
	            +verilator+rand+reset+$$start +verilator+seed+$$start$$start; \
	    done; \
	done; exit $$failed

# faults the model does not know about: a frame corrupted on the line and a
# late time base
bench-inject: $(BENCH_BUILD)/obj/Vponrx_tb
	@mkdir -p $(BENCH_BUILD)/logs
	@$(BENCH_CHECK); \
	caught $(BENCH_BUILD)/logs/inject_fcs.log "lost\|never came out" $< +test=workload +inject=fcs; \
	caught $(BENCH_BUILD)/logs/inject_time.log "stamps are more than one quantum" $< +test=workload +inject=time; \
	exit $$failed

# Release 1.1 bench: test=lock_held must fail on 1.0 and pass on the patched
# tree, in Poppy and in Verilator, and the lane unit benches must pass on the
# tree. The 1.0 run counts only when it fails on a dark time's preamble error
# and on the burst ends' slips.
ECO1_BENCH      := $(ECO1)/bench
ECO1_BENCH_TB   := $(patsubst tb/%,$(ECO1_TREE)/tb/%,$(BENCH_TB))
ECO1_BENCH_RTL  := $(patsubst rtl/%,$(ECO1_TREE)/rtl/%,$(BENCH_RTL))
ECO1_BENCH_SRC  := $(ECO1_BENCH_TB) $(ECO1_BENCH_RTL) $(BENCH_CELLS)
ECO1_LANE_MODEL := $(ECO1_TREE)/tests/lane/ponrx_8b10b_model.sv
ECO1_LANE_FRONT := $(ECO1_TREE)/rtl/ponrx_sync.v $(ECO1_TREE)/rtl/ponrx_reset_sync.v \
                   $(ECO1_TREE)/rtl/ponrx_decode_8b10b.v $(ECO1_TREE)/rtl/ponrx_lane_rx.v
ECO1_LANE_BUF   := $(ECO1_TREE)/tests/lane/ponrx_sync_meta.sv $(ECO1_TREE)/rtl/ponrx_reset_sync.v \
                   $(ECO1_TREE)/rtl/ponrx_elastic_buf.v $(ECO1_TREE)/tests/lane/tb_elastic_buf.sv

$(ECO1_BENCH)/obj/Vponrx_tb: $(ECO1)/design.json
	@mkdir -p $(ECO1_BENCH)
	$(BENCH_VERILATOR) -Mdir $(ECO1_BENCH)/obj $(ECO1_BENCH_SRC) > $(ECO1_BENCH)/verilator.log 2>&1 \
	    || (tail -n 20 $(ECO1_BENCH)/verilator.log; exit 1)

.PHONY: eco1-bench

eco1-bench: $(ECO1)/design.json $(BENCH_BUILD)/obj/Vponrx_tb $(ECO1_BENCH)/obj/Vponrx_tb
	@mkdir -p $(ECO1_BENCH)/logs
	@$(BENCH_CHECK); logs=$(ECO1_BENCH)/logs; \
	unit() { log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then echo "pass $$log"; else echo "FAIL $$log"; tail -n 5 $$log; failed=1; fi; }; \
	must_fail() { log=$$1; shift; "$$@" > $$log 2>&1; \
	    if grep -q "^BENCH FAIL" $$log && grep -q "counter 1 moved by .* over a dark guard time" $$log \
	        && grep -q "underflow slips over" $$log; then echo "pass $$log (fails as expected)"; \
	    else echo "FAIL $$log: release 1.0 did not fail on dark preamble errors and slips"; failed=1; fi; }; \
	must_fail $$logs/poppy_lock_held_1.0.log $(BENCH_POPPY) +test=lock_held; \
	check $$logs/poppy_lock_held_1.1.log poppy sim --threads 4 $(ECO1_BENCH_SRC) -DFUNCTIONAL --top ponrx_tb \
	    --seed 1 +test=lock_held; \
	must_fail $$logs/verilator_lock_held_1.0.log $(BENCH_BUILD)/obj/Vponrx_tb +test=lock_held +period_ns=8.0; \
	check $$logs/verilator_lock_held_1.1.log $(ECO1_BENCH)/obj/Vponrx_tb +test=lock_held +period_ns=8.0; \
	for log in $$logs/*_lock_held_*.log; do grep -h "^port [0-3]: \|^BENCH" $$log | sed "s|^|  $$(basename $$log .log): |"; done; \
	for depth in $(LANE_DEPTHS); do \
	    unit $$logs/elastic_buf_$$depth.log poppy sim $(ECO1_LANE_BUF) --top tb_elastic_buf -G DEPTH=$$depth --seed 1; \
	done; \
	unit $$logs/lane_rx.log poppy sim $(ECO1_LANE_MODEL) $(ECO1_LANE_FRONT) $(ECO1_TREE)/tests/lane/tb_lane_rx.sv \
	    --top tb_lane_rx --seed 1; \
	unit $$logs/realign.log poppy sim $(ECO1_LANE_MODEL) $(ECO1_LANE_FRONT) $(ECO1_TREE)/tests/realign/tb_realign.sv \
	    --top tb_realign --seed 1; \
	if [ $$failed -ne 0 ]; then echo "ECO1 BENCH FAIL"; exit 1; fi; \
	echo "ECO1 BENCH PASS: lock_held fails on 1.0 and passes on 1.1, and the lane unit benches pass on 1.1"

# Release 2.1 bench: lock_held +false_offset must fail on 1.1 and pass on 2.1,
# in Poppy and in Verilator, with the 2.1 testbench on both. lock_held with
# every dark time checked, the sign-off configurations' reset_all runs, the
# unit benches and realignment must pass on 2.1. The lane bench is also run
# on the 1.1 lane with the top's code error mark left out, where its signal
# detect falls must fail.
ECO3_BENCH       := $(ECO3)/bench
ECO3_BENCH_TB    := $(patsubst tb/%,$(ECO3_TREE)/tb/%,$(BENCH_TB))
ECO3_BENCH_RTL   := $(patsubst rtl/%,$(ECO3_TREE)/rtl/%,$(BENCH_RTL))
ECO3_BENCH_SRC   := $(ECO3_BENCH_TB) $(ECO3_BENCH_RTL) $(BENCH_CELLS)
ECO3_BENCH_1_1   := $(ECO3_BENCH_TB) $(ECO1_BENCH_RTL) $(BENCH_CELLS)
ECO3_LANE_MODEL  := $(ECO3_TREE)/tests/lane/ponrx_8b10b_model.sv
ECO3_LANE_FRONT  := $(ECO3_TREE)/rtl/ponrx_sync.v $(ECO3_TREE)/rtl/ponrx_reset_sync.v \
                    $(ECO3_TREE)/rtl/ponrx_decode_8b10b.v $(ECO3_TREE)/rtl/ponrx_lane_rx.v
ECO3_LANE_BUF    := $(ECO3_TREE)/tests/lane/ponrx_sync_meta.sv $(ECO3_TREE)/rtl/ponrx_reset_sync.v \
                    $(ECO3_TREE)/rtl/ponrx_elastic_buf.v $(ECO3_TREE)/tests/lane/tb_elastic_buf.sv
ECO3_POPPY       := poppy sim --threads 4 -DFUNCTIONAL --top ponrx_tb --seed 1

$(ECO3_BENCH)/obj/Vponrx_tb: $(ECO3)/design.json
	@mkdir -p $(ECO3_BENCH)
	$(BENCH_VERILATOR) -Mdir $(ECO3_BENCH)/obj $(ECO3_BENCH_SRC) > $(ECO3_BENCH)/verilator.log 2>&1 \
	    || (tail -n 20 $(ECO3_BENCH)/verilator.log; exit 1)

$(ECO3_BENCH)/obj_1_1/Vponrx_tb: $(ECO3)/design.json
	@mkdir -p $(ECO3_BENCH)
	$(BENCH_VERILATOR) -Mdir $(ECO3_BENCH)/obj_1_1 $(ECO3_BENCH_1_1) > $(ECO3_BENCH)/verilator_1_1.log 2>&1 \
	    || (tail -n 20 $(ECO3_BENCH)/verilator_1_1.log; exit 1)

# ECO3_VERILATOR=0 leaves out the Verilator runs and their two builds, for CI.
ECO3_VERILATOR ?= 1

.PHONY: eco3-bench

eco3-bench: $(ECO3)/design.json $(if $(filter 1,$(ECO3_VERILATOR)),$(ECO3_BENCH)/obj/Vponrx_tb $(ECO3_BENCH)/obj_1_1/Vponrx_tb)
	@mkdir -p $(ECO3_BENCH)/logs
	@$(BENCH_CHECK); logs=$(ECO3_BENCH)/logs; start=$$(date +%s); \
	unit() { log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then echo "pass $$log"; else echo "FAIL $$log"; tail -n 5 $$log; failed=1; fi; }; \
	must_fail() { log=$$1; shift; "$$@" > $$log 2>&1; \
	    if grep -q "^BENCH FAIL" $$log && grep -q "counter 1 moved by .* over a dark guard time" $$log; \
	    then echo "pass $$log (fails as expected)"; \
	    else echo "FAIL $$log: release 1.1 did not fail on dark preamble errors"; failed=1; fi; }; \
	lane_fails() { log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "sigdet fall .* expected errored" $$log; \
	    then echo "pass $$log (fails as expected)"; \
	    else echo "FAIL $$log: the 1.1 lane passed the signal detect falls"; failed=1; fi; }; \
	must_fail $$logs/poppy_false_offset_1.1.log $(ECO3_POPPY) $(ECO3_BENCH_1_1) +test=lock_held +false_offset; \
	check $$logs/poppy_false_offset_2.1.log $(ECO3_POPPY) $(ECO3_BENCH_SRC) +test=lock_held +false_offset; \
	check $$logs/poppy_lock_held_2.1.log $(ECO3_POPPY) $(ECO3_BENCH_SRC) +test=lock_held; \
	if [ "$(ECO3_VERILATOR)" = 1 ]; then \
	    must_fail $$logs/verilator_false_offset_1.1.log $(ECO3_BENCH)/obj_1_1/Vponrx_tb +test=lock_held +false_offset \
	        +period_ns=8.0; \
	    check $$logs/verilator_false_offset_2.1.log $(ECO3_BENCH)/obj/Vponrx_tb +test=lock_held +false_offset +period_ns=8.0; \
	    check $$logs/verilator_lock_held_2.1.log $(ECO3_BENCH)/obj/Vponrx_tb +test=lock_held +period_ns=8.0; \
	else echo "Verilator runs left out (ECO3_VERILATOR=0)"; fi; \
	for seed in 2 3; do \
	    if [ "$(ECO3_VERILATOR)" = 1 ]; then \
	        check $$logs/verilator_reset_all_$$seed.log $(ECO3_BENCH)/obj/Vponrx_tb +test=reset_all +seed=$$seed \
	            +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=8.0; \
	    fi; \
	    check $$logs/poppy_random$${seed}_reset_all.log $(ECO3_POPPY) $(ECO3_BENCH_SRC) \
	        --two-state=random:$$seed --two-state-module ponrx +test=reset_all +seed=$$seed; \
	done; \
	for log in $$logs/*_false_offset_*.log $$logs/*_lock_held_*.log; do \
	    grep -h "^port [0-3]: \|^BENCH" $$log | sed "s|^|  $$(basename $$log .log): |"; \
	done; \
	for depth in $(LANE_DEPTHS); do \
	    unit $$logs/elastic_buf_$$depth.log poppy sim $(ECO3_LANE_BUF) --top tb_elastic_buf -G DEPTH=$$depth --seed 1; \
	done; \
	unit $$logs/lane_rx.log poppy sim $(ECO3_LANE_MODEL) $(ECO3_LANE_FRONT) $(ECO3_TREE)/tests/lane/tb_lane_rx.sv \
	    --top tb_lane_rx --seed 1; \
	grep -h "^tb_lane_rx: " $$logs/lane_rx.log | sed "s|^|  |"; \
	lane_fails $$logs/lane_rx_1.1.log poppy sim -DLANE_WITHOUT_SIGDET_LOW $(ECO3_LANE_MODEL) $(ECO1_LANE_FRONT) \
	    $(ECO3_TREE)/tests/lane/tb_lane_rx.sv --top tb_lane_rx --seed 1; \
	unit $$logs/realign.log poppy sim $(ECO3_LANE_MODEL) $(ECO3_LANE_FRONT) $(ECO3_TREE)/tests/realign/tb_realign.sv \
	    --top tb_realign --seed 1; \
	echo "all runs took $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "ECO3 BENCH FAIL"; exit 1; fi; \
	echo "ECO3 BENCH PASS: the false offset stream fails on 1.1 and passes on 2.1, lock_held checks every dark time on 2.1, and the unit benches pass on 2.1$(if $(filter 1,$(ECO3_VERILATOR)),, (Poppy runs only))"

# Release 3.0 close bench: the four ports' closes meet while the output
# drains a backlog, so that the last one is still waiting at its port's next
# /S/. The bench checks every frame, counter and timestamp at the ports, as
# it does in sign-off. Here a bound probe also counts the closes still
# waiting at the next pk_start, and the run fails unless some were. It
# must pass on the 3.0 tree and fail on a copy of it whose end gate's
# enable is tied high (tests/r3/end_gate_stuck.patch).
R3_CLOSE           := $(R3)/close_bench
R3_CLOSE_STUCK     := $(R3_CLOSE)/stuck_tree
R3_CLOSE_TB        := $(R3_TREE)/tb/ponrx_tb_pkg.sv $(R3_TREE)/tb/ponrx_lane_driver.sv \
                      $(R3_TREE)/tb/ponrx_ahb_master.sv $(R3_TREE)/tb/ponrx_model.sv tests/r3/ponrx_close_tb.sv \
                      tests/r3/ponrx_close_reach.sv
R3_CLOSE_SRC       := $(R3_CLOSE_TB) $(patsubst rtl/%,$(R3_TREE)/rtl/%,$(BENCH_RTL)) $(BENCH_CELLS)
R3_CLOSE_STUCK_SRC := $(R3_CLOSE_TB) $(patsubst rtl/%,$(R3_CLOSE_STUCK)/rtl/%,$(BENCH_RTL)) $(BENCH_CELLS)
R3_CLOSE_VERILATOR := $(patsubst ponrx_tb,ponrx_close_tb,$(BENCH_VERILATOR))

$(R3_CLOSE)/obj/Vponrx_close_tb: $(R3)/design.json tests/r3/ponrx_close_tb.sv tests/r3/ponrx_close_reach.sv
	@mkdir -p $(R3_CLOSE)
	$(R3_CLOSE_VERILATOR) -Mdir $(R3_CLOSE)/obj $(R3_CLOSE_SRC) > $(R3_CLOSE)/verilator.log 2>&1 \
	    || (tail -n 20 $(R3_CLOSE)/verilator.log; exit 1)

$(R3_CLOSE_STUCK)/stamp: $(R3)/design.json tests/r3/end_gate_stuck.patch
	rm -rf $(R3_CLOSE_STUCK)
	mkdir -p $(R3_CLOSE_STUCK)
	cp -r $(R3_TREE)/rtl $(R3_CLOSE_STUCK)/
	patch -d $(R3_CLOSE_STUCK) -p1 --no-backup-if-mismatch --quiet < tests/r3/end_gate_stuck.patch
	touch $@

$(R3_CLOSE)/obj_stuck/Vponrx_close_tb: $(R3_CLOSE_STUCK)/stamp tests/r3/ponrx_close_tb.sv tests/r3/ponrx_close_reach.sv
	@mkdir -p $(R3_CLOSE)
	$(R3_CLOSE_VERILATOR) -Mdir $(R3_CLOSE)/obj_stuck $(R3_CLOSE_STUCK_SRC) > $(R3_CLOSE)/verilator_stuck.log 2>&1 \
	    || (tail -n 20 $(R3_CLOSE)/verilator_stuck.log; exit 1)

.PHONY: r3-close-bench r3-close-bench-negative

r3-close-bench: $(R3_CLOSE)/obj/Vponrx_close_tb
	@mkdir -p $(R3_CLOSE)/logs
	@log=$(R3_CLOSE)/logs/verilator_close.log; \
	$< +period_ns=8.0 > $$log 2>&1; status=$$?; grep -E '^(FIGURE|BENCH)' $$log; \
	waits=$$(awk '/^FIGURE close_reach/ { sum += $$4 } END { print sum + 0 }' $$log); \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && [ $$waits -gt 0 ]; then \
	    echo "pass $$log: $$waits frames started while their port's close waited"; \
	else echo "FAIL $$log (exit $$status, $$waits frames started while a close waited)"; exit 1; fi

# With the fields following the open frame, a close granted after the next
# /S/ carries the restarted length, which the octet counters show. The run
# must end in BENCH FAIL with a non-zero exit, on the counters.
r3-close-bench-negative: $(R3_CLOSE)/obj_stuck/Vponrx_close_tb
	@mkdir -p $(R3_CLOSE)/logs
	@log=$(R3_CLOSE)/logs/verilator_close_stuck.log; \
	$< +period_ns=8.0 > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^BENCH FAIL .*octets" $$log; then \
	    echo "pass $$log (caught: $$(grep '^BENCH FAIL' $$log))"; \
	else echo "FAIL $$log: the stuck end gate was not caught (exit $$status)"; grep -v '^- ' $$log | tail -n 5; exit 1; fi

# Release 3.0 bench in Poppy: every run of the sign-off bench and release
# 2.1's extra runs on the 3.0 tree, four-state, from the RTL's start and
# the joint reset run from random two-state values. It stands in for the
# sign-off bench's Verilator runs that fail for the tool (signoff/pending).
R3_BENCH       := $(R3)/bench
R3_BENCH_SRC    = $(patsubst tb/%,$(R3_TREE)/tb/%,$(BENCH_TB)) $(patsubst rtl/%,$(R3_TREE)/rtl/%,$(BENCH_RTL)) $(BENCH_CELLS)
R3_BENCH_POPPY  = poppy sim --threads 4 $(R3_BENCH_SRC) -DFUNCTIONAL --top ponrx_tb --seed 1

.PHONY: r3-bench
r3-bench: $(R3)/design.json
	@mkdir -p $(R3_BENCH)/logs
	@$(BENCH_CHECK); \
	for run in $(BENCH_RUNS) lock_held; do \
	    check $(R3_BENCH)/logs/poppy_$$run.log $(R3_BENCH_POPPY) +test=$$run +period_ns=8.0; \
	done; \
	check $(R3_BENCH)/logs/poppy_lock_held_false_offset.log $(R3_BENCH_POPPY) +test=lock_held +false_offset +period_ns=8.0; \
	for start in 2 3; do \
	    check $(R3_BENCH)/logs/poppy_random$${start}_reset_all.log \
	        $(R3_BENCH_POPPY) --two-state=random:$$start --two-state-module ponrx +test=reset_all +seed=$$start +period_ns=8.0; \
	done; exit $$failed

# Release 3.0 gate mutants in Poppy: every enable that the 3.0 patch adds,
# held at 0 and at 1, one at a time, against the sign-off bench's twelve
# runs, 2.1's two lock_held runs and the close bench. It stands in for
# sign-off's mutant check, which stops on 3.0 at the bench run that fails
# for the tool. Each run gets one simulation and one build thread, because
# an uncapped build takes more than three cores for a two-thread run.
R3_MUTANTS       := $(R3)/gate_mutants
R3_MUTANTS_POPPY := poppy sim --threads 1 --build-threads 1 {files} -DFUNCTIONAL --top {top} --seed 1
R3_MUTANTS_RUN    = $(PYTHON_EXE) tests/r3/gate_mutants.py --simulator '$(R3_MUTANTS_POPPY)' \
                    --ignore-prefix '- ' --ignore-prefix 'poppy: ' --cells "$(BENCH_CELLS)" --jobs 4

.PHONY: r3-gate-mutants r3-gate-mutants-negative
r3-gate-mutants: $(R3)/design.json
	@mkdir -p $(R3_MUTANTS)
	@log=$(R3_MUTANTS)/check.log; \
	$(R3_MUTANTS_RUN) $(R3_TREE) $(R3_MUTANTS) > $$log 2>&1; status=$$?; cat $$log; exit $$status

# With the expected survivor list emptied, the enables that may be held high
# survive as unexpected ones, and the check must fail on them.
r3-gate-mutants-negative: $(R3)/design.json
	@mkdir -p $(R3_MUTANTS)/negative
	@log=$(R3_MUTANTS)/negative/check.log; \
	$(R3_MUTANTS_RUN) --no-expected-survivors $(R3_TREE) $(R3_MUTANTS)/negative > $$log 2>&1; status=$$?; \
	grep '^SURVIVED \|^UNDECIDED \|^CHECK ' $$log; \
	if [ $$status -ne 0 ] && grep -q '^SURVIVED ' $$log && ! grep -q '^UNDECIDED ' $$log \
	    && grep -q '^CHECK FAIL .* [1-9][0-9]* unexpected survivors' $$log; then \
	    echo "pass $$log (the check fails on the survivors)"; \
	else echo "FAIL $$log: the check did not fail on unexpected survivors (exit $$status)"; exit 1; fi

# The same runs on release 3.0's routed netlist, from the kit's cell models
# without delays.
R3_NETLIST_BENCH_SRC   = $(patsubst tb/%,$(R3_TREE)/tb/%,$(BENCH_TB)) $(R3)/eco/ponrx.v
R3_NETLIST_BENCH_POPPY = poppy sim -nospecify --timescale 1ns/1ps --threads 4 $(CHECK_CELLS) $(R3_NETLIST_BENCH_SRC) \
                         -DFUNCTIONAL --top ponrx_tb --seed 1

.PHONY: r3-bench-netlist
r3-bench-netlist: $(R3)/design.json $(R3)/eco/ponrx.odb
	@mkdir -p $(R3_BENCH)/netlist
	@$(BENCH_CHECK); \
	for run in $(BENCH_RUNS) lock_held; do \
	    check $(R3_BENCH)/netlist/poppy_$$run.log $(R3_NETLIST_BENCH_POPPY) +test=$$run +period_ns=8.0; \
	done; \
	check $(R3_BENCH)/netlist/poppy_lock_held_false_offset.log $(R3_NETLIST_BENCH_POPPY) +test=lock_held +false_offset \
	    +period_ns=8.0; exit $$failed

# The same runs on release 4.0's routed netlist
R4_BENCH               := $(R4)/bench
R4_NETLIST_BENCH_POPPY = poppy sim -nospecify --timescale 1ns/1ps --threads 4 $(CHECK_CELLS) \
                         $(patsubst tb/%,$(R3_TREE)/tb/%,$(BENCH_TB)) $(R4)/eco/ponrx.v -DFUNCTIONAL --top ponrx_tb --seed 1

.PHONY: r4-bench-netlist
r4-bench-netlist: $(R3)/design.json $(R4)/eco/ponrx.odb
	@mkdir -p $(R4_BENCH)/netlist
	@$(BENCH_CHECK); \
	for run in $(BENCH_RUNS) lock_held; do \
	    check $(R4_BENCH)/netlist/poppy_$$run.log $(R4_NETLIST_BENCH_POPPY) +test=$$run +period_ns=8.0; \
	done; \
	check $(R4_BENCH)/netlist/poppy_lock_held_false_offset.log $(R4_NETLIST_BENCH_POPPY) +test=lock_held +false_offset \
	    +period_ns=8.0; exit $$failed

# Release 4.1 bench in Poppy: every run of r3-bench on the 4.1 tree, whose
# stamps must stay within one quantum of the bench's own arrival.
R41_BENCH       := $(R41)/bench
R41_BENCH_SRC    = $(patsubst tb/%,$(R41_TREE)/tb/%,$(BENCH_TB)) $(patsubst rtl/%,$(R41_TREE)/rtl/%,$(BENCH_RTL)) $(BENCH_CELLS)
R41_BENCH_POPPY  = poppy sim --threads 4 $(R41_BENCH_SRC) -DFUNCTIONAL --top ponrx_tb --seed 1

.PHONY: r41-bench
r41-bench: $(R41)/design.json
	@mkdir -p $(R41_BENCH)/logs
	@$(BENCH_CHECK); \
	for run in $(BENCH_RUNS) lock_held; do \
	    check $(R41_BENCH)/logs/poppy_$$run.log $(R41_BENCH_POPPY) +test=$$run +period_ns=8.0; \
	done; \
	check $(R41_BENCH)/logs/poppy_lock_held_false_offset.log $(R41_BENCH_POPPY) +test=lock_held +false_offset +period_ns=8.0; \
	for start in 2 3; do \
	    check $(R41_BENCH)/logs/poppy_random$${start}_reset_all.log \
	        $(R41_BENCH_POPPY) --two-state=random:$$start --two-state-module ponrx +test=reset_all +seed=$$start +period_ns=8.0; \
	done; exit $$failed
