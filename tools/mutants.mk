# Equivalence proofs of mutants that sign-off's mutant check leaves alive.
# tests/mutants/apply.py applies the mutant to a copy of the RTL, gatesyn
# synthesizes the copy, and eqcheck proves that netlist equal after reset to
# the original RTL and to the mutated RTL, so the mutant changes no output of
# its scope. Scopes are the unit itself where the unit alone hides the
# change, else a slice of the block that holds every reader of the changed
# register (tests/mutants).

MUTANT_BUILD ?= build/mutants
MUTANT_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_PROOFS := report_word_count time_reg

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

# a mutant that does change the records, which the proof must refuse
report_word_count_one_TOP    := $(report_word_count_TOP)
report_word_count_one_RTL    := $(report_word_count_RTL)
report_word_count_one_EXTRA  :=
report_word_count_one_RESET  := $(report_word_count_RESET)
report_word_count_one_CLOCKS := $(report_word_count_CLOCKS)
report_word_count_one_HELD   :=

.PHONY: mutant-proofs mutant-proofs-negative

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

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
mutant-proofs-negative:
	$(MAKE) -f tools/mutants.mk mutant-proof-report_word_count_one MUTANT_BUILD=$(MUTANT_BUILD); \
	    status=$$?; grep -q "Verdict: NOT-EQUIVALENT" $(MUTANT_BUILD)/report_word_count_one/original.out \
	    && test $$status -ne 0
