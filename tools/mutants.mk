# Equivalence proofs of mutants that sign-off's mutant check leaves alive.
# tests/mutants/apply.py applies the mutant to a copy of the RTL, gatesyn
# synthesizes the copy, and eqcheck proves that netlist equal after reset to
# the original RTL and to the mutated RTL, so the mutant changes no output of
# its scope. Scopes are the unit itself where the unit alone hides the
# change, else a slice of the block that holds every reader of the changed
# register (tests/mutants). Where eqcheck finds no relation, tools/mutant_equiv.tcl
# proves the mutated copy against the original by induction in Yosys.

MUTANT_BUILD ?= build/mutants
MUTANT_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_PROOFS := report_word_count time_reg ingress_open_stamp

# Proofs by induction in Yosys, where eqcheck ended undecided
MUTANT_INDUCTION := arb_port_busy

# scope of each proof: top, RTL files, extra files, reset, clocks, held inputs
report_word_count_TOP    := ponrx_report_extract
report_word_count_RTL    := ponrx_clock_gate.v ponrx_report_extract.v
report_word_count_EXTRA  :=
report_word_count_RESET  := rst_n
report_word_count_CLOCKS := clk
report_word_count_HELD   :=

time_reg_TOP    := ponrx_time_slice
time_reg_RTL    := ponrx_sync.v ponrx_reset_sync.v ponrx_clock_mux.v ponrx_time_base.v ponrx_decode_8b10b.v \
                   ponrx_lane_rx.v ponrx_elastic_buf.v ponrx_port_parser.v
time_reg_EXTRA  := tests/mutants/ponrx_time_slice.v
time_reg_RESET  := core_rst_n
time_reg_CLOCKS := core_clk, rx_clk, scan_clk
time_reg_HELD   := constants: {test_mode: 0}

# eqcheck found no relation here within its budget, so the proof that counts
# is the induction below, with the listed signals left unmatched.
arb_port_busy_TOP    := ponrx_arb_slice
arb_port_busy_RTL    := ponrx_clock_mux.v ponrx_reset_sync.v ponrx_out_arb.v
arb_port_busy_EXTRA  := tests/mutants/ponrx_arb_slice.v
arb_port_busy_RESET  := core_rst_n
arb_port_busy_CLOCKS := core_clk, scan_clk
arb_port_busy_HELD   := constants: {test_mode: 0}

ingress_open_stamp_TOP    := ponrx_ingress_slice
ingress_open_stamp_RTL    := ponrx_port_parser.v ponrx_queue_ingress.v
ingress_open_stamp_EXTRA  := tests/mutants/ponrx_ingress_slice.v
ingress_open_stamp_RESET  := rst_n
ingress_open_stamp_CLOCKS := clk
ingress_open_stamp_HELD   :=

# The closing stamp differs once a header waits for staging space until
# the next frame has started, which a free stage_space allows.
ingress_closing_stamp_TOP    := $(ingress_open_stamp_TOP)
ingress_closing_stamp_RTL    := $(ingress_open_stamp_RTL)
ingress_closing_stamp_EXTRA  := $(ingress_open_stamp_EXTRA)
ingress_closing_stamp_RESET  := $(ingress_open_stamp_RESET)
ingress_closing_stamp_CLOCKS := $(ingress_open_stamp_CLOCKS)
ingress_closing_stamp_HELD   :=

# A mutant that delays a pick, which the induction must refuse
arb_group_all_first_TOP   := $(arb_port_busy_TOP)
arb_group_all_first_RTL   := $(arb_port_busy_RTL)
arb_group_all_first_EXTRA := $(arb_port_busy_EXTRA)
arb_group_all_first_LIST  := tests/mutants/arb_port_busy.blacklist

arb_port_busy_LIST := tests/mutants/arb_port_busy.blacklist

# a mutant that does change the records, which the proof must refuse
report_word_count_one_TOP    := $(report_word_count_TOP)
report_word_count_one_RTL    := $(report_word_count_RTL)
report_word_count_one_EXTRA  :=
report_word_count_one_RESET  := $(report_word_count_RESET)
report_word_count_one_CLOCKS := $(report_word_count_CLOCKS)
report_word_count_one_HELD   :=

.PHONY: mutant-proofs mutant-proofs-negative

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS)) $(addprefix mutant-induction-,$(MUTANT_INDUCTION))

mutant-induction-%:
	rm -rf $(MUTANT_BUILD)/$*-induction
	mkdir -p $(MUTANT_BUILD)/$*-induction
	python3 tests/mutants/apply.py $* rtl $(MUTANT_BUILD)/$*-induction/rtl
	yosys -q -l $(MUTANT_BUILD)/$*-induction/yosys.log -p "tcl tools/mutant_equiv.tcl $($*_TOP) rtl \
	    $(MUTANT_BUILD)/$*-induction/rtl $($*_LIST) $(addprefix rtl/,$($*_RTL)) $($*_EXTRA)" > /dev/null 2>&1; \
	    status=$$?; grep "Of those cells" $(MUTANT_BUILD)/$*-induction/yosys.log; test $$status -eq 0

# eqcheck refuses paths through links and inputs in its own folder, so each
# proof runs in the real build folder with its inputs one level down.
mutant-proof-%:
	rm -rf $(MUTANT_BUILD)/$*
	mkdir -p $(MUTANT_BUILD)/$*/in
	python3 tests/mutants/apply.py $* rtl $(MUTANT_BUILD)/$*/rtl
	gatesyn ref --top $($*_TOP) --lib $(MUTANT_LIB) --findings $(MUTANT_BUILD)/$*/in/original.findings \
	    -o $(MUTANT_BUILD)/$*/in/original.v $(addprefix rtl/,$($*_RTL)) $($*_EXTRA) > $(MUTANT_BUILD)/$*/ref.log 2>&1
	gatesyn ref --top $($*_TOP) --lib $(MUTANT_LIB) --findings $(MUTANT_BUILD)/$*/in/mutant.findings \
	    -o $(MUTANT_BUILD)/$*/in/mutant.v $(addprefix $(MUTANT_BUILD)/$*/rtl/,$($*_RTL)) $($*_EXTRA) >> $(MUTANT_BUILD)/$*/ref.log 2>&1
	gatesyn tools/mutant_synth.tcl $($*_TOP) $(MUTANT_BUILD)/$*/in/net.v \
	    $(addprefix $(MUTANT_BUILD)/$*/rtl/,$($*_RTL)) $($*_EXTRA) > $(MUTANT_BUILD)/$*/synth.log 2>&1
	for golden in original mutant; do \
	    sed -e 's|@GOLDEN@|'$$golden'|g' -e 's|@TOP@|$($*_TOP)|' -e 's|@LIB@|$(MUTANT_LIB)|' \
	        -e 's|@RESET@|$($*_RESET)|' -e 's|@CLOCKS@|$($*_CLOCKS)|' -e 's|@HELD@|$($*_HELD)|' \
	        tools/mutant_eqcheck.yaml > $(MUTANT_BUILD)/$*/$$golden.yaml; \
	done
	cd "$$(realpath $(MUTANT_BUILD)/$*)" && eqcheck --config original.yaml > original.out 2>&1; status=$$?; \
	    grep Verdict original.out; test $$status -eq 0
	cd "$$(realpath $(MUTANT_BUILD)/$*)" && eqcheck --config mutant.yaml > mutant.out 2>&1; status=$$?; \
	    grep Verdict mutant.out; test $$status -eq 0

# The proof against the original RTL must find the difference (exit 1).
MUTANT_NEGATIVE := report_word_count_one ingress_closing_stamp

mutant-proofs-negative:
	for proof in $(MUTANT_NEGATIVE); do \
	    $(MAKE) -f tools/mutants.mk mutant-proof-$$proof MUTANT_BUILD=$(MUTANT_BUILD); status=$$?; \
	    grep -q "Verdict: NOT-EQUIVALENT" $(MUTANT_BUILD)/$$proof/original.out && test $$status -ne 0 || exit 1; \
	done
	$(MAKE) -f tools/mutants.mk mutant-induction-arb_group_all_first MUTANT_BUILD=$(MUTANT_BUILD); status=$$?; \
	    grep -q "are unproven" $(MUTANT_BUILD)/arb_group_all_first-induction/yosys.log && test $$status -ne 0
