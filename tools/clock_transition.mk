# Release 4.0's clock transition check on laypnr, and its negative runs

# One laypnr session for each cell Liberty, mode and corner, on the final
# database with its own SPEF. The limit is the one that each mode's
# constraints set with set_max_transition -clock_path. A loader that reads
# one Liberty only needs CLOCK_TRANSITION_LIBERTY to name one word.
CLOCK_TRANSITION_ODB     ?= $(R4)/eco/ponrx.odb
CLOCK_TRANSITION_SPEF    ?= $(R4)/eco/reports/ponrx.spef
CLOCK_TRANSITION_LOADER  ?= load_layout_r3.tcl
CLOCK_TRANSITION_LIBERTY ?= kit flow
CLOCK_TRANSITION_MODES   ?= func:$(R4)/sdc/ponrx_func.sdc shift:$(R4)/sdc/ponrx_shift.sdc \
                            capture:$(R4)/sdc/ponrx_capture.sdc
CLOCK_TRANSITION_CORNERS ?= slow typical fast
CLOCK_TRANSITION_BUILD   ?= $(R4)/checks/clock_transition
CLOCK_TRANSITION_SDCS     = $(foreach pair,$(CLOCK_TRANSITION_MODES),$(lastword $(subst :, ,$(pair))))

.PHONY: check-clock-transition check-clock-transition-negative

# Every run must exit 0 with one CHECK PASS, one figure and a pin count,
# and every run that the lists name must take place.
check-clock-transition:
	@sdcs="$(filter $(R4_SDC),$(CLOCK_TRANSITION_SDCS))"; \
	if [ -n "$$sdcs" ]; then $(MAKE) --no-print-directory $$sdcs || exit 1; fi
	@mkdir -p $(CLOCK_TRANSITION_BUILD)
	@echo "database $(CLOCK_TRANSITION_ODB), SPEF $(CLOCK_TRANSITION_SPEF), loader $(CLOCK_TRANSITION_LOADER)"
	@failed=""; runs=0; summary=$(CLOCK_TRANSITION_BUILD)/summary.txt; : > $$summary; \
	for liberty in $(CLOCK_TRANSITION_LIBERTY); do \
	    out=$(CLOCK_TRANSITION_BUILD)/$$liberty; mkdir -p $$out; \
	    for pair in $(CLOCK_TRANSITION_MODES); do \
	        mode=$${pair%%:*}; sdc=$${pair#*:}; \
	        for corner in $(CLOCK_TRANSITION_CORNERS); do \
	            runs=$$((runs + 1)); log=$$out/$${mode}_$$corner.log; \
	            echo "== $$liberty Liberty, $$mode at $$corner"; \
	            CHECK_ODB="$(CLOCK_TRANSITION_ODB)" CHECK_SPEF="$(CLOCK_TRANSITION_SPEF)" CHECK_SDC="$$sdc" \
	                CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$$out \
	                CHECK_LOADER="$(CLOCK_TRANSITION_LOADER)" CHECK_LIBERTY=$$liberty \
	                $(LAYPNR) -exit signoff/scripts/check_clock_transition.tcl > $$log 2>&1; status=$$?; \
	            grep -E '^(session|liberty|clock |pins read|worst pin|FIGURE|over:|note|CHECK)' $$log; \
	            figure=$$(awk -v name=clock_transition_ns_$${mode}_$$corner \
	                '$$1 == "FIGURE" && $$2 == name && $$3 ~ /^[0-9]+\.[0-9]+$$/ { count++; value = $$3 } \
	                END { if (count == 1) print value }' $$log); \
	            pins=$$(sed -n "s/^pins read in $$mode at $$corner: \([0-9][0-9]*\) .*/\1/p" $$log); \
	            if grep -q '^CHECK FAIL' $$log; then \
	                verdict=fail; \
	            elif [ $$status -eq 0 ] && [ "$$(grep -c '^CHECK PASS clock transition' $$log)" -eq 1 ] \
	                && [ -n "$$figure" ] && [ "$$pins" -gt 0 ] 2>/dev/null; then \
	                verdict=pass; \
	            else \
	                verdict=fail; \
	                echo "CHECK FAIL clock transition in $$mode at $$corner ended without a verdict, figure and pin count, see $$log"; \
	            fi; \
	            echo "$$liberty $$mode $$corner $${pins:-none} $${figure:-none} $$verdict" >> $$summary; \
	            [ $$verdict = pass ] || failed="$$failed $$liberty/$$mode/$$corner"; \
	        done; \
	    done; \
	done; \
	echo "== summary: Liberty, mode, corner, pins read, worst slew in ns, verdict"; cat $$summary; \
	expected=$$(( $(words $(CLOCK_TRANSITION_LIBERTY)) * $(words $(CLOCK_TRANSITION_MODES)) * $(words $(CLOCK_TRANSITION_CORNERS)) )); \
	if [ $$expected -eq 0 ] || [ $$runs -ne $$expected ] || [ "$$(wc -l < $$summary)" -ne $$expected ]; then \
	    echo "CHECK FAIL clock transition: $$runs of $$expected runs took place"; exit 1; \
	fi; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL clock transition:$$failed"; exit 1; fi; \
	echo "CHECK PASS clock transition: $$runs runs, worst $$(sort -k5 -g $$summary | tail -n 1 | cut -d' ' -f1-3,5)"

# Bad inputs that the check must reject, each with the layout above and
# the kit's Liberty: a limit lowered to 0.10 ns, which must name pins; one
# clock gate with 30 fF more on its output, which must fail on that gate
# while the same run without the load passes it; the base constraints,
# which set no limit; an unreadable limit; a virtual clock alone, which
# reaches no pin; a missing SPEF, SDC and Liberty; a SPEF cut short, which
# leaves tree nets unannotated; an unrouted database, whose parasitics
# cannot come from the SPEF; an unknown corner; and an SDC that ends the
# session before any verdict.
CLOCK_TRANSITION_NEGATIVE          ?= $(CLOCK_TRANSITION_BUILD)/negative
CLOCK_TRANSITION_NEGATIVE_FUNC     ?= $(R4)/sdc/ponrx_func.sdc
CLOCK_TRANSITION_NEGATIVE_GATE     ?= u_queue_mgr.g_port[0].u_ingress.u_start_gate.u_gate
CLOCK_TRANSITION_NEGATIVE_CORNER   ?= slow
CLOCK_TRANSITION_NEGATIVE_UNROUTED ?= $(R4)/place/ponrx.odb

check-clock-transition-negative:
	@sdcs="$(filter $(R4_SDC),$(CLOCK_TRANSITION_NEGATIVE_FUNC))"; \
	if [ -n "$$sdcs" ]; then $(MAKE) --no-print-directory $$sdcs || exit 1; fi
	@test -r $(CLOCK_TRANSITION_NEGATIVE_FUNC) -a -r $(CLOCK_TRANSITION_SPEF) \
	    || { echo "CHECK FAIL cannot read $(CLOCK_TRANSITION_NEGATIVE_FUNC) and $(CLOCK_TRANSITION_SPEF)"; exit 1; }
	@rm -rf $(CLOCK_TRANSITION_NEGATIVE)
	@mkdir -p $(CLOCK_TRANSITION_NEGATIVE)
	@{ cat $(CLOCK_TRANSITION_NEGATIVE_FUNC); echo "set_max_transition -clock_path 0.100 [all_clocks]"; } \
	    > $(CLOCK_TRANSITION_NEGATIVE)/limit_low.sdc
	@{ cat $(CLOCK_TRANSITION_NEGATIVE_FUNC); \
	   echo "set_load 0.03 [get_nets -of_objects [get_pins {$(CLOCK_TRANSITION_NEGATIVE_GATE)/GCLK}]]"; } \
	    > $(CLOCK_TRANSITION_NEGATIVE)/gate_load.sdc
	@{ cat $(CLOCK_TRANSITION_NEGATIVE_FUNC); echo "set_max_transition -clock_path fast [all_clocks]"; } \
	    > $(CLOCK_TRANSITION_NEGATIVE)/limit_unreadable.sdc
	@{ echo "create_clock -name virtual_core -period 8.0"; echo "set_max_transition -clock_path 0.220 [all_clocks]"; } \
	    > $(CLOCK_TRANSITION_NEGATIVE)/virtual_clock.sdc
	@echo "exit 0" > $(CLOCK_TRANSITION_NEGATIVE)/session_end.sdc
	@awk '/^\*D_NET / && ++nets > 1000 { exit } { print }' $(CLOCK_TRANSITION_SPEF) > $(CLOCK_TRANSITION_NEGATIVE)/short.spef
	@mkdir -p $(CLOCK_TRANSITION_NEGATIVE)/no_kit
	@failed=""; negative=$(CLOCK_TRANSITION_NEGATIVE); corner=$(CLOCK_TRANSITION_NEGATIVE_CORNER); \
	check() { name=$$1; shift; $(MAKE) --no-print-directory check-clock-transition CLOCK_TRANSITION_LIBERTY=kit \
	    CLOCK_TRANSITION_BUILD=$$negative/$$name "$$@" > $$negative/$$name.log 2>&1; }; \
	caught() { name=$$1; message=$$2; shift 2; check $$name "$$@"; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^CHECK FAIL.*$$message" $$negative/$$name.log; then \
	        echo "caught $$name: $$(grep -m 1 "^CHECK FAIL.*$$message" $$negative/$$name.log)"; \
	    else echo "CHECK FAIL $$name was not caught, see $$negative/$$name.log"; failed="$$failed $$name"; fi; }; \
	gate_verdict() { awk -v pin='$(CLOCK_TRANSITION_NEGATIVE_GATE)/GCLK' '$$1 == pin { print $$NF }' $$1 2>/dev/null; }; \
	caught limit_low "pins over the limit" CLOCK_TRANSITION_MODES=func:$$negative/limit_low.sdc CLOCK_TRANSITION_CORNERS=typical; \
	named=$$(grep -c '^over: ' $$negative/limit_low.log); \
	if [ $$named -gt 0 ]; then echo "limit_low names $$named pins, such as $$(grep -m 1 '^over: ' $$negative/limit_low.log)"; \
	else echo "CHECK FAIL limit_low names no pin"; failed="$$failed limit_low_names"; fi; \
	check gate_base CLOCK_TRANSITION_MODES=func:$(CLOCK_TRANSITION_NEGATIVE_FUNC) CLOCK_TRANSITION_CORNERS=$$corner; \
	base=$$(gate_verdict $$negative/gate_base/kit/pins_func_$$corner.txt); \
	if [ "$$base" = ok ]; then echo "gate_base: $(CLOCK_TRANSITION_NEGATIVE_GATE)/GCLK within the limit at $$corner"; \
	else echo "CHECK FAIL gate_base: $(CLOCK_TRANSITION_NEGATIVE_GATE)/GCLK reads '$$base' without the load"; failed="$$failed gate_base"; fi; \
	caught gate_load "pins over the limit" CLOCK_TRANSITION_MODES=func:$$negative/gate_load.sdc CLOCK_TRANSITION_CORNERS=$$corner; \
	loaded=$$(gate_verdict $$negative/gate_load/kit/pins_func_$$corner.txt); \
	if [ "$$loaded" = over ]; then echo "gate_load: $(CLOCK_TRANSITION_NEGATIVE_GATE)/GCLK over the limit with the load"; \
	else echo "CHECK FAIL gate_load did not fail on $(CLOCK_TRANSITION_NEGATIVE_GATE)/GCLK"; failed="$$failed gate_load_pin"; fi; \
	caught no_limit "sets no clock-path rise transition limit" CLOCK_TRANSITION_MODES=func:sdc/ponrx_func.sdc \
	    CLOCK_TRANSITION_CORNERS=$$corner; \
	caught limit_unreadable "cannot read set_max_transition" CLOCK_TRANSITION_MODES=func:$$negative/limit_unreadable.sdc \
	    CLOCK_TRANSITION_CORNERS=$$corner; \
	caught virtual_clock "reaches no pin" CLOCK_TRANSITION_MODES=func:$$negative/virtual_clock.sdc \
	    CLOCK_TRANSITION_CORNERS=$$corner; \
	caught spef_missing "cannot read .*/missing.spef" CLOCK_TRANSITION_SPEF=$$negative/missing.spef \
	    CLOCK_TRANSITION_MODES=func:$(CLOCK_TRANSITION_NEGATIVE_FUNC) CLOCK_TRANSITION_CORNERS=$$corner; \
	caught sdc_missing "cannot read .*/missing.sdc" CLOCK_TRANSITION_MODES=func:$$negative/missing.sdc \
	    CLOCK_TRANSITION_CORNERS=$$corner; \
	caught liberty_missing "cannot read .*/no_kit/" PDK_ROOT=$$negative/no_kit \
	    CLOCK_TRANSITION_MODES=func:$(CLOCK_TRANSITION_NEGATIVE_FUNC) CLOCK_TRANSITION_CORNERS=$$corner; \
	caught spef_short "unannotated in .*/short.spef" CLOCK_TRANSITION_SPEF=$$negative/short.spef \
	    CLOCK_TRANSITION_MODES=func:$(CLOCK_TRANSITION_NEGATIVE_FUNC) CLOCK_TRANSITION_CORNERS=$$corner; \
	caught unrouted "has no routed nets" CLOCK_TRANSITION_ODB=$(CLOCK_TRANSITION_NEGATIVE_UNROUTED) \
	    CLOCK_TRANSITION_MODES=func:$(CLOCK_TRANSITION_NEGATIVE_FUNC) CLOCK_TRANSITION_CORNERS=$$corner; \
	caught corner_unknown "unknown corner nominal" CLOCK_TRANSITION_MODES=func:$(CLOCK_TRANSITION_NEGATIVE_FUNC) \
	    CLOCK_TRANSITION_CORNERS=nominal; \
	caught session_end "ended without a verdict" CLOCK_TRANSITION_MODES=func:$$negative/session_end.sdc \
	    CLOCK_TRANSITION_CORNERS=$$corner; \
	rm -f $$negative/short.spef; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL clock transition negative runs:$$failed"; exit 1; fi; \
	echo "CHECK PASS clock transition negative runs: every bad input was rejected"
