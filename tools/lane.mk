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

# Release 4.1
# The same benches on the 4.1 tree, whose copies of them take the 12-bit
# entry and check the early bit at every bit offset.
R41_LANE_BUILD := $(R41)/lane
R41_LANE_TESTS  = $(R41_TREE)/tests/lane
R41_LANE_GATE   = $(R41_TREE)/rtl/ponrx_clock_gate.v tests/regs/sg13g2_slgcp_1.sv

.PHONY: r41-lane
r41-lane: $(R41)/design.json
	mkdir -p $(R41_LANE_BUILD)
	sed 's/^\( *\)) dut ($$/&\n\1    .test_enable (1'"'"'b0),/' $(R41_LANE_TESTS)/tb_elastic_buf.sv > $(R41_LANE_BUILD)/tb_elastic_buf.sv
	grep -q "test_enable (1'b0)" $(R41_LANE_BUILD)/tb_elastic_buf.sv
	$(MAKE) --no-print-directory test-lane check-realign LANE_BUILD=$(R41_LANE_BUILD) \
	    LANE_MODEL=$(R41_LANE_TESTS)/ponrx_8b10b_model.sv \
	    LANE_SYNC="$(call R41_RTL,$(LANE_SYNC))" LANE_FRONT="$(call R41_RTL,$(LANE_FRONT))" \
	    LANE_DECODE_SRC="$(R41_LANE_TESTS)/ponrx_8b10b_model.sv $(call R41_RTL,rtl/ponrx_decode_8b10b.v) tests/lane/tb_decode_8b10b.sv" \
	    LANE_BUF_SRC="$(R41_LANE_TESTS)/ponrx_sync_meta.sv $(call R41_RTL,rtl/ponrx_reset_sync.v) $(R41_LANE_GATE) \
	        $(call R41_RTL,rtl/ponrx_elastic_buf.v) $(R41_LANE_BUILD)/tb_elastic_buf.sv" \
	    LANE_RX_SRC="$(R41_LANE_TESTS)/ponrx_8b10b_model.sv $(call R41_RTL,$(LANE_SYNC) $(LANE_FRONT)) $(R41_LANE_TESTS)/tb_lane_rx.sv" \
	    LANE_REALIGN_SRC="$(R41_LANE_TESTS)/ponrx_8b10b_model.sv $(call R41_RTL,$(LANE_SYNC) $(LANE_FRONT)) \
	        $(R41_TREE)/tests/realign/tb_realign.sv"

# The lane bench must fail on a copy of the 4.1 lane whose early bit is
# inverted.
.PHONY: r41-lane-negative
r41-lane-negative: $(R41)/design.json
	mkdir -p $(R41_LANE_BUILD)/negative
	sed 's/wire early = |(offset \& EARLY_MASK);/wire early = ~|(offset \& EARLY_MASK);/' $(R41_TREE)/rtl/ponrx_lane_rx.v \
	    > $(R41_LANE_BUILD)/negative/ponrx_lane_rx.v
	grep -q 'early = ~|' $(R41_LANE_BUILD)/negative/ponrx_lane_rx.v
	@log=$(R41_LANE_BUILD)/negative/tb_lane_rx.log; \
	poppy sim $(R41_LANE_TESTS)/ponrx_8b10b_model.sv $(call R41_RTL,$(LANE_SYNC) rtl/ponrx_decode_8b10b.v) \
	    $(R41_LANE_BUILD)/negative/ponrx_lane_rx.v $(R41_LANE_TESTS)/tb_lane_rx.sv --top tb_lane_rx --seed 1 \
	    > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'has early [01], expected' $$log; then \
	    echo "pass: the inverted early bit is caught ($$(grep -c 'has early' $$log) bursts)"; \
	else echo "CHECK FAIL the inverted early bit was not caught, see $$log"; exit 1; fi

# Write side split at a lock loss
# Three copies of the top run at each depth, in both simulators. The mended
# tree sets LANE_WRITE_GATE, under which the bench also splits the entry
# flag and the falling-edge lock sample of the front end.
SPLIT_SRC       = tests/lane/ponrx_8b10b_model.sv $(patsubst rtl/%,$(1)/rtl/%,$(BENCH_RTL)) $(BENCH_CELLS) \
                  tests/lane/tb_lock_split.sv
SPLIT_POPPY     = poppy sim --threads 2 $(call SPLIT_SRC,$(1)) -DFUNCTIONAL $(2) --top tb_lock_split --seed 1
SPLIT_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(2) \
                  --top-module tb_lock_split $(call SPLIT_SRC,$(1))

r41-split: $(R41)/design.json
	@mkdir -p $(R41)/split
	@for depth in $(LANE_DEPTHS); do \
	    log=$(R41)/split/poppy_$$depth.log; \
	    $(call SPLIT_POPPY,$(R41_TREE),-DLANE_WRITE_GATE) -G DEPTH=$$depth > $$log 2>&1 \
	        || { grep "FAIL\|FATAL" $$log; echo "FAIL $$log"; exit 1; }; \
	    echo "pass $$log: $$(grep '^tb_lock_split' $$log)"; \
	    $(call SPLIT_VERILATOR,$(R41_TREE),-DLANE_WRITE_GATE) -GDEPTH=$$depth -Mdir $(R41)/split/vl$$depth \
	        > $(R41)/split/vl$$depth.log 2>&1 || { tail -n 20 $(R41)/split/vl$$depth.log; exit 1; }; \
	    log=$(R41)/split/verilator_$$depth.log; \
	    $(R41)/split/vl$$depth/Vtb_lock_split > $$log 2>&1 || { grep "FAIL\|FATAL" $$log; echo "FAIL $$log"; exit 1; }; \
	    echo "pass $$log: $$(grep '^tb_lock_split' $$log)"; \
	done

# On release 3.0's tree the bench must fail at every depth, on each split
# pattern at the multi-bit steps and at the wrap, and on no control.
SPLIT_NAMED := "address ahead at 7->8" "position ahead at 7->8" "bits mixed at 15->16" \
               "bits mixed inverse at 15->16" "address ahead at wrap" "position ahead at wrap" "gray ahead at wrap"

r41-split-r3: $(R3)/design.json
	@mkdir -p $(R41)/split_r3
	@for depth in $(LANE_DEPTHS); do \
	    log=$(R41)/split_r3/poppy_$$depth.log; \
	    $(call SPLIT_POPPY,$(R3_TREE)) -G DEPTH=$$depth > $$log 2>&1; status=$$?; \
	    test $$status -ne 0 || { echo "FAIL $$log: the split was not caught"; exit 1; }; \
	    for split in $(SPLIT_NAMED); do \
	        grep -q "^SPLIT FAIL depth $$depth $$split" $$log || { echo "FAIL $$log: $$split not caught"; exit 1; }; \
	    done; \
	    if grep -q "^SPLIT FAIL.* all \(early\|late\) at" $$log; then echo "FAIL $$log: a control failed"; exit 1; fi; \
	    echo "pass $$log (caught: $$(grep -c '^SPLIT FAIL' $$log) splits, $$(grep '^tb_lock_split' $$log))"; \
	done

.PHONY: r41-split r41-split-r3 r41-lint

# The mended top under the chip rules, with the kit's cell and macro models
# taken as trusted
r41-lint: $(R41)/design.json
	gatesyn lint --top ponrx --rules chip --no-latches --blackbox ponrx_clock_gate $(addprefix --ours ,$(BENCH_CELLS)) \
	    -f $(R41)/rtl.f

