# Lane front end and elastic buffer: unit tests, realignment check, lint and synthesis

LANE_BUILD     := build/lane
LANE_SYNC      := rtl/ponrx_sync.v rtl/ponrx_reset_sync.v
LANE_FRONT     := rtl/ponrx_decode_8b10b.v rtl/ponrx_lane_rx.v
LANE_MODEL     := tests/lane/ponrx_8b10b_model.sv
LANE_DEPTHS    := 12 16 32
LANE_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal

LANE_DECODE_SRC  := $(LANE_MODEL) rtl/ponrx_decode_8b10b.v tests/lane/tb_decode_8b10b.sv
LANE_RX_SRC      := $(LANE_MODEL) $(LANE_SYNC) $(LANE_FRONT) tests/lane/tb_lane_rx.sv
LANE_BUF_SRC     := tests/lane/ponrx_sync_meta.sv rtl/ponrx_reset_sync.v rtl/ponrx_elastic_buf.v tests/lane/tb_elastic_buf.sv
LANE_REALIGN_SRC := $(LANE_MODEL) $(LANE_SYNC) $(LANE_FRONT) tests/realign/tb_realign.sv

.PHONY: test-lane test-lane-poppy test-lane-verilator check-realign check-realign-late lint-lane synth-lane

test-lane: test-lane-poppy test-lane-verilator

test-lane-poppy:
	poppy sim $(LANE_DECODE_SRC) --top tb_decode_8b10b --seed 1
	poppy sim $(LANE_RX_SRC) --top tb_lane_rx --seed 1
	for depth in $(LANE_DEPTHS); do \
	    poppy sim $(LANE_BUF_SRC) --top tb_elastic_buf -G DEPTH=$$depth --seed 1 || exit 1; \
	done

test-lane-verilator:
	mkdir -p $(LANE_BUILD)
	$(LANE_VERILATOR) --top-module tb_decode_8b10b -Mdir $(LANE_BUILD)/vl_decode $(LANE_DECODE_SRC) > $(LANE_BUILD)/vl_decode.log 2>&1
	$(LANE_BUILD)/vl_decode/Vtb_decode_8b10b
	$(LANE_VERILATOR) --top-module tb_lane_rx -Mdir $(LANE_BUILD)/vl_lane_rx $(LANE_RX_SRC) > $(LANE_BUILD)/vl_lane_rx.log 2>&1
	$(LANE_BUILD)/vl_lane_rx/Vtb_lane_rx
	for depth in $(LANE_DEPTHS); do \
	    $(LANE_VERILATOR) --top-module tb_elastic_buf -GDEPTH=$$depth -Mdir $(LANE_BUILD)/vl_buf$$depth \
	        $(LANE_BUF_SRC) > $(LANE_BUILD)/vl_buf$$depth.log 2>&1 || exit 1; \
	    $(LANE_BUILD)/vl_buf$$depth/Vtb_elastic_buf || exit 1; \
	done

# realignment against the specification's limit of six idle code groups, with
# rx_lock 0, 1 and 2 rx_clk cycles after rx_sigdet
check-realign:
	mkdir -p $(LANE_BUILD)
	poppy sim $(LANE_REALIGN_SRC) --top tb_realign --seed 1 > $(LANE_BUILD)/realign.log; \
	    status=$$?; cat $(LANE_BUILD)/realign.log; exit $$status

# rx_lock later than the specification allows: the check must fail
check-realign-late:
	mkdir -p $(LANE_BUILD)
	poppy sim $(LANE_REALIGN_SRC) --top tb_realign --seed 1 +lock_delay=6 > $(LANE_BUILD)/realign_late.log; \
	    status=$$?; cat $(LANE_BUILD)/realign_late.log; test $$status -ne 0 && grep -q "CHECK FAIL" $(LANE_BUILD)/realign_late.log

lint-lane:
	verilator --lint-only -Wall --top-module ponrx_lane_rx $(LANE_SYNC) $(LANE_FRONT)
	for depth in $(LANE_DEPTHS); do \
	    verilator --lint-only -Wall -GDEPTH=$$depth --top-module ponrx_elastic_buf $(LANE_SYNC) rtl/ponrx_elastic_buf.v || exit 1; \
	done

# each module alone at the slow corner, then the comma path of the front end
LANE_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LANE_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
LANE_GATESYN := gatesyn --lib $(LANE_LIB) --lef $(LANE_LEF) --threads 4 --same-polarity

synth-lane:
	mkdir -p $(LANE_BUILD)/synth
	$(LANE_GATESYN) --top ponrx_lane_rx --sdc tests/lane/synth/lane_rx.sdc --stat $(LANE_BUILD)/synth/lane_rx.stat \
	    -o $(LANE_BUILD)/synth/lane_rx.v $(LANE_SYNC) $(LANE_FRONT) 2>&1 | tee $(LANE_BUILD)/synth/lane_rx.log
	for depth in $(LANE_DEPTHS); do \
	    $(LANE_GATESYN) --top ponrx_elastic_buf -G DEPTH=$$depth --sdc tests/lane/synth/elastic_buf.sdc \
	        --stat $(LANE_BUILD)/synth/elastic_buf$$depth.stat -o $(LANE_BUILD)/synth/elastic_buf$$depth.v \
	        $(LANE_SYNC) rtl/ponrx_elastic_buf.v > $(LANE_BUILD)/synth/elastic_buf$$depth.log 2>&1 || exit 1; \
	    grep FLOW-040 $(LANE_BUILD)/synth/elastic_buf$$depth.log | sed "s/^/DEPTH $$depth: /"; \
	done
	LANE_NETLIST=$(LANE_BUILD)/synth/lane_rx.v sta -no_init -no_splash -exit tests/lane/synth/comma_path.tcl \
	    > $(LANE_BUILD)/synth/comma_path.rpt 2>&1; status=$$?; grep -E "FIGURE|CHECK" $(LANE_BUILD)/synth/comma_path.rpt; exit $$status

# Release 3.0
# Every lane bench and the realignment check on the 3.0 tree. Its elastic
# buffer has a clock gate on each slot and a test enable, which a copy of
# the bench made here ties low. The gate is the kit's cell, taken from the
# behavioural model that the register benches use.
R3_LANE_BUILD := $(R3)/lane
R3_LANE_TESTS  = $(R3_TREE)/tests/lane
R3_LANE_GATE   = $(R3_TREE)/rtl/ponrx_clock_gate.v tests/regs/sg13g2_slgcp_1.sv

.PHONY: r3-lane
r3-lane: $(R3)/design.json
	mkdir -p $(R3_LANE_BUILD)
	sed 's/^\( *\)) dut ($$/&\n\1    .test_enable (1'"'"'b0),/' $(R3_LANE_TESTS)/tb_elastic_buf.sv > $(R3_LANE_BUILD)/tb_elastic_buf.sv
	grep -q "test_enable (1'b0)" $(R3_LANE_BUILD)/tb_elastic_buf.sv
	$(MAKE) --no-print-directory test-lane check-realign LANE_BUILD=$(R3_LANE_BUILD) \
	    LANE_MODEL=$(R3_LANE_TESTS)/ponrx_8b10b_model.sv \
	    LANE_SYNC="$(call R3_RTL,$(LANE_SYNC))" LANE_FRONT="$(call R3_RTL,$(LANE_FRONT))" \
	    LANE_DECODE_SRC="$(R3_LANE_TESTS)/ponrx_8b10b_model.sv $(call R3_RTL,rtl/ponrx_decode_8b10b.v) tests/lane/tb_decode_8b10b.sv" \
	    LANE_BUF_SRC="$(R3_LANE_TESTS)/ponrx_sync_meta.sv $(call R3_RTL,rtl/ponrx_reset_sync.v) $(R3_LANE_GATE) \
	        $(call R3_RTL,rtl/ponrx_elastic_buf.v) $(R3_LANE_BUILD)/tb_elastic_buf.sv" \
	    LANE_RX_SRC="$(R3_LANE_TESTS)/ponrx_8b10b_model.sv $(call R3_RTL,$(LANE_SYNC) $(LANE_FRONT)) $(R3_LANE_TESTS)/tb_lane_rx.sv" \
	    LANE_REALIGN_SRC="$(R3_LANE_TESTS)/ponrx_8b10b_model.sv $(call R3_RTL,$(LANE_SYNC) $(LANE_FRONT)) \
	        $(R3_TREE)/tests/realign/tb_realign.sv"

# Release 4.1 lock mend
# Release 3.0's tree with flow/r41/lock.patch, under build/lock/tree. The
# lane benches and the realignment check run on it as r3-lane runs them on
# 3.0's tree.
LOCK_PATCH := flow/r41/lock.patch
LOCK       := build/lock
LOCK_TREE  := $(LOCK)/tree
LOCK_RTL    = $(patsubst rtl/%,$(LOCK_TREE)/rtl/%,$(1))
LOCK_TESTS := $(LOCK_TREE)/tests/lane

$(LOCK)/tree.sha256: $(R3)/tree.sha256 $(LOCK_PATCH) FORCE
	$(stamp)

$(LOCK_TREE)/stamp: $(LOCK)/tree.sha256 $(R3)/design.json
	rm -rf $(LOCK_TREE)
	mkdir -p $(LOCK_TREE)
	cp -r $(R3_TREE)/. $(LOCK_TREE)/
	patch -d $(LOCK_TREE) -p1 --no-backup-if-mismatch --quiet < $(LOCK_PATCH)
	touch $@

.PHONY: lock-tree lock-lane lock-split lock-split-r3 lock-bench lock-lint

lock-tree: $(LOCK_TREE)/stamp

lock-lane: $(LOCK_TREE)/stamp
	mkdir -p $(LOCK)/lane
	sed 's/^\( *\)) dut ($$/&\n\1    .test_enable (1'"'"'b0),/' $(LOCK_TESTS)/tb_elastic_buf.sv > $(LOCK)/lane/tb_elastic_buf.sv
	grep -q "test_enable (1'b0)" $(LOCK)/lane/tb_elastic_buf.sv
	$(MAKE) --no-print-directory test-lane check-realign LANE_BUILD=$(LOCK)/lane \
	    LANE_MODEL=$(LOCK_TESTS)/ponrx_8b10b_model.sv \
	    LANE_SYNC="$(call LOCK_RTL,$(LANE_SYNC))" LANE_FRONT="$(call LOCK_RTL,$(LANE_FRONT))" \
	    LANE_DECODE_SRC="$(LOCK_TESTS)/ponrx_8b10b_model.sv $(call LOCK_RTL,rtl/ponrx_decode_8b10b.v) tests/lane/tb_decode_8b10b.sv" \
	    LANE_BUF_SRC="$(LOCK_TESTS)/ponrx_sync_meta.sv $(call LOCK_RTL,rtl/ponrx_reset_sync.v) $(call LOCK_RTL,rtl/ponrx_clock_gate.v) tests/regs/sg13g2_slgcp_1.sv \
	        $(call LOCK_RTL,rtl/ponrx_elastic_buf.v) $(LOCK)/lane/tb_elastic_buf.sv" \
	    LANE_RX_SRC="$(LOCK_TESTS)/ponrx_8b10b_model.sv $(call LOCK_RTL,$(LANE_SYNC) $(LANE_FRONT)) $(LOCK_TESTS)/tb_lane_rx.sv" \
	    LANE_REALIGN_SRC="$(LOCK_TESTS)/ponrx_8b10b_model.sv $(call LOCK_RTL,$(LANE_SYNC) $(LANE_FRONT)) \
	        $(LOCK_TREE)/tests/realign/tb_realign.sv"

# Write side split at a lock loss
# Three copies of the top run at each depth, in both simulators. The mended
# tree sets LANE_WRITE_GATE, under which the bench also splits the entry
# flag and the falling-edge lock sample of the front end.
SPLIT_SRC       = tests/lane/ponrx_8b10b_model.sv $(patsubst rtl/%,$(1)/rtl/%,$(BENCH_RTL)) $(BENCH_CELLS) \
                  tests/lane/tb_lock_split.sv
SPLIT_POPPY     = poppy sim --threads 2 $(call SPLIT_SRC,$(1)) -DFUNCTIONAL $(2) --top tb_lock_split --seed 1
SPLIT_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(2) \
                  --top-module tb_lock_split $(call SPLIT_SRC,$(1))

lock-split: $(LOCK_TREE)/stamp
	@mkdir -p $(LOCK)/split
	@for depth in $(LANE_DEPTHS); do \
	    log=$(LOCK)/split/poppy_$$depth.log; \
	    $(call SPLIT_POPPY,$(LOCK_TREE),-DLANE_WRITE_GATE) -G DEPTH=$$depth > $$log 2>&1 \
	        || { grep "FAIL\|FATAL" $$log; echo "FAIL $$log"; exit 1; }; \
	    echo "pass $$log: $$(grep '^tb_lock_split' $$log)"; \
	    $(call SPLIT_VERILATOR,$(LOCK_TREE),-DLANE_WRITE_GATE) -GDEPTH=$$depth -Mdir $(LOCK)/split/vl$$depth \
	        > $(LOCK)/split/vl$$depth.log 2>&1 || { tail -n 20 $(LOCK)/split/vl$$depth.log; exit 1; }; \
	    log=$(LOCK)/split/verilator_$$depth.log; \
	    $(LOCK)/split/vl$$depth/Vtb_lock_split > $$log 2>&1 || { grep "FAIL\|FATAL" $$log; echo "FAIL $$log"; exit 1; }; \
	    echo "pass $$log: $$(grep '^tb_lock_split' $$log)"; \
	done

# On release 3.0's tree the bench must fail at every depth, on each split
# pattern at the multi-bit steps and at the wrap, and on no control.
SPLIT_NAMED := "address ahead at 7->8" "position ahead at 7->8" "bits mixed at 15->16" \
               "bits mixed inverse at 15->16" "address ahead at wrap" "position ahead at wrap" "gray ahead at wrap"

lock-split-r3: $(R3)/design.json
	@mkdir -p $(LOCK)/split_r3
	@for depth in $(LANE_DEPTHS); do \
	    log=$(LOCK)/split_r3/poppy_$$depth.log; \
	    $(call SPLIT_POPPY,$(R3_TREE)) -G DEPTH=$$depth > $$log 2>&1; status=$$?; \
	    test $$status -ne 0 || { echo "FAIL $$log: the split was not caught"; exit 1; }; \
	    for split in $(SPLIT_NAMED); do \
	        grep -q "^SPLIT FAIL depth $$depth $$split" $$log || { echo "FAIL $$log: $$split not caught"; exit 1; }; \
	    done; \
	    if grep -q "^SPLIT FAIL.* all \(early\|late\) at" $$log; then echo "FAIL $$log: a control failed"; exit 1; fi; \
	    echo "pass $$log (caught: $$(grep -c '^SPLIT FAIL' $$log) splits, $$(grep '^tb_lock_split' $$log))"; \
	done

# The locked top-level testbench on the mended top, four-state, with the
# runs of r3-bench. LOCK_BENCH_RUNS picks runs, and the false-offset and
# random-start runs come only with the whole set.
LOCK_BENCH_SRC   = $(patsubst tb/%,$(LOCK_TREE)/tb/%,$(BENCH_TB)) $(call LOCK_RTL,$(BENCH_RTL)) $(BENCH_CELLS)
LOCK_BENCH_POPPY = poppy sim --threads 4 $(LOCK_BENCH_SRC) -DFUNCTIONAL --top ponrx_tb --seed 1
LOCK_BENCH_RUNS ?= all

lock-bench: $(LOCK_TREE)/stamp
	@mkdir -p $(LOCK)/bench/logs
	@$(BENCH_CHECK); \
	runs="$(LOCK_BENCH_RUNS)"; test "$$runs" = all && runs="$(BENCH_RUNS) lock_held"; \
	for run in $$runs; do \
	    check $(LOCK)/bench/logs/poppy_$$run.log $(LOCK_BENCH_POPPY) +test=$$run +period_ns=8.0; \
	done; \
	if [ "$(LOCK_BENCH_RUNS)" = all ]; then \
	    check $(LOCK)/bench/logs/poppy_lock_held_false_offset.log $(LOCK_BENCH_POPPY) +test=lock_held +false_offset \
	        +period_ns=8.0; \
	    for start in 2 3; do \
	        check $(LOCK)/bench/logs/poppy_random$${start}_reset_all.log $(LOCK_BENCH_POPPY) \
	            --two-state=random:$$start --two-state-module ponrx +test=reset_all +seed=$$start +period_ns=8.0; \
	    done; \
	fi; exit $$failed

# The mended top under the chip rules, with the kit's cell and macro models
# taken as trusted
lock-lint: $(LOCK_TREE)/stamp
	sed -e 's|^rtl/|$(LOCK_TREE)/rtl/|' flow/rtl.f > $(LOCK)/rtl.f
	gatesyn lint --top ponrx --rules chip --no-latches --blackbox ponrx_clock_gate $(addprefix --ours ,$(BENCH_CELLS)) \
	    -f $(LOCK)/rtl.f

# Lane reset reach on the elaborated top: no flop that a lane reset clears
# may load a register outside it but the entry flag, data registers and the
# core_clk synchronizers, and rx_lock may reach only its falling-edge sample.
# The negative runs it on release 3.0's tree, where it must fail on the
# write pointers.
REACH_READ = TMPDIR=/tmp yosys -q -p "read_slang tests/lane/cell_stubs.v $(patsubst rtl/%,$(1)/rtl/%,$(BENCH_RTL)) --top ponrx; \
             hierarchy -top ponrx; proc; flatten; opt_clean; write_json $(2)"
REACH_CHECK = $(PYTHON_EXE) tests/lane/lane_reset_reach.py --settle u_lane_rx.entry_valid --sample u_lane_rx.lock_sample

.PHONY: lock-reach lock-reach-r3

lock-reach: $(LOCK_TREE)/stamp
	@mkdir -p $(LOCK)/reach
	@$(call REACH_READ,$(LOCK_TREE),$(LOCK)/reach/ponrx.json)
	@$(REACH_CHECK) $(LOCK)/reach/ponrx.json

lock-reach-r3: $(R3)/design.json
	@mkdir -p $(LOCK)/reach
	@$(call REACH_READ,$(R3_TREE),$(LOCK)/reach/ponrx_r3.json)
	@$(REACH_CHECK) $(LOCK)/reach/ponrx_r3.json > $(LOCK)/reach/r3.log; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^CHECK FAIL lane 0: g_lane\[0\].u_elastic_buf.wr_pos (D)" $(LOCK)/reach/r3.log; then \
	    echo "pass $(LOCK)/reach/r3.log (caught: $$(grep -c '^CHECK FAIL' $(LOCK)/reach/r3.log) loads from the lane reset)"; \
	else echo "FAIL $(LOCK)/reach/r3.log: the check did not fire"; exit 1; fi
