# Own sign-off checks on laypnr and Poppy: clock trees, test clock balance,
# Gray pointers, scan_en settle, scan shift and the four-state reset run

CHECK_BUILD   := build/checks
CHECK_CORNERS := slow typical fast
CHECK_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELLS   := -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 -v $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 -v $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 -v $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
CHECK_POPPY   := poppy sim -nospecify --timescale 1ns/1ps --threads 4 $(CHECK_CELLS)
SHIFT_SDC     ?= sdc/ponrx_shift.sdc
CAPTURE_SDC   ?= sdc/ponrx_capture.sdc
CLOCK_MODES   ?= func:$(FUNC_SDC) shift:$(SHIFT_SDC) capture:$(CAPTURE_SDC)

# Layout and netlist: the latest stage built, unless ODB, DEF or NETLIST is
# given on the command line. The Makefile's own NETLIST is the flow's input
# netlist, so here it counts only when given on the command line.
CHECK_LAYOUT  := $(firstword $(wildcard build/eco/ponrx.odb build/route/ponrx.odb build/groute/ponrx.odb build/cts/ponrx.odb build/place/ponrx.odb))
DEF           ?=
ODB           ?= $(if $(DEF),,$(CHECK_LAYOUT))
CHECK_STAGE_NETLIST := $(firstword $(wildcard build/eco/ponrx.v build/route/ponrx.v build/cts/ponrx.v build/place/ponrx.v))
CHECK_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(CHECK_STAGE_NETLIST))
SCAN_CHAINS   ?= build/place/scan_chains.txt
XPROP_ARGS    ?=
SCAN_ARGS     ?=

# Test clock balance windows: the specification's 1.1 windows unless a
# windows file is named
BALANCE_WINDOWS ?=

.PHONY: check-clocks check-gray check-scan-enable check-scan check-xprop own-checks own-checks-negative \
	check-clocks-balance-negative check-clocks-windows-negative check-scan-skew check-scan-lockup \
	check-scan-skew-negative

# One laypnr run a mode and corner. A run passes only when it exits 0 and
# prints CHECK PASS, and one that stops without a verdict fails.
# $(1) check, $(2) pairs of mode and SDC as MODE:FILE, $(3) log folder
define layout_check
	@mkdir -p $(3); failed=0; \
	for pair in $(2); do \
	    mode=$${pair%%:*}; sdc=$${pair#*:}; \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(3)/$${mode}_$$corner.log; \
	        CHECK_ODB="$(ODB)" CHECK_DEF="$(DEF)" CHECK_SDC="$$sdc" CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            CHECK_OUT=$(3) BALANCE_WINDOWS="$(BALANCE_WINDOWS)" laypnr -exit signoff/scripts/check_$(1).tcl > $$log 2>&1; status=$$?; \
	        grep -E '^(FIGURE|CHECK|ok  |note|layout|[a-z_0-9]+ +[0-9]+ (sinks|clock-path|enable))' $$log; \
	        if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then \
	            failed=1; \
	            grep -q '^CHECK FAIL' $$log || echo "CHECK FAIL $(1) in $$mode at $$corner ended without a verdict, see $$log"; \
	        fi; \
	    done; \
	done; exit $$failed
endef

# A simulation passes only when Poppy exits 0 and the bench prints CHECK PASS.
# $(1) log, $(2) command
define simulation_check
	@mkdir -p $(dir $(1))
	@test -r "$(CHECK_NETLIST)" || { echo "CHECK FAIL cannot read the netlist '$(CHECK_NETLIST)'"; exit 1; }
	@echo "netlist $(CHECK_NETLIST)"
	@$(2) > $(1) 2>&1; status=$$?; \
	grep -E '^(FIGURE|CHECK|ok  |note|chain|mismatch|resets|last reset|ERROR)' $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $(1); then \
	    grep -q '^CHECK FAIL' $(1) || echo "CHECK FAIL the run ended without a verdict, see $(1)"; \
	    exit 1; \
	fi
endef

# clock insertion and skew in the functional mode, scan_clk balance between
# the domains in capture, clock-path slew in all three
check-clocks:
	$(call layout_check,clocks,$(CLOCK_MODES),$(CHECK_BUILD)/clocks)

check-gray:
	$(call layout_check,gray,func:$(FUNC_SDC),$(CHECK_BUILD)/gray)

# scan_en from the port to every scan flop and clock gate, in capture mode
# with scan_en left free
check-scan-enable:
	$(call layout_check,scan_enable,capture:$(CAPTURE_SDC),$(CHECK_BUILD)/scan_enable)

# Each chain's length is counted from the stitched order.
check-scan:
	@test -r "$(SCAN_CHAINS)" || { echo "CHECK FAIL cannot read the chain list '$(SCAN_CHAINS)'"; exit 1; }
	$(call simulation_check,$(CHECK_BUILD)/scan/shift.log,\
	    $(CHECK_POPPY) tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) --top scan_shift_tb $(SCAN_ARGS) \
	    $$(awk '{ length_of[$$1]++ } END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, length_of[chain] }' $(SCAN_CHAINS)))

# The bench runs without cell delays, so every tree takes scan_clk at once
# and a chain that changes domain without a lockup latch still shifts. This
# run makes the lane and hclk trees 2 ns late against core's, which such a
# chain fails and a latch on the launching tree passes.
SCAN_LATE_NS := 2.0

check-scan-skew:
	@$(MAKE) --no-print-directory check-scan SCAN_ARGS=+late_ns=$(SCAN_LATE_NS) CHECK_BUILD=$(CHECK_BUILD)/scan_skew

check-xprop:
	$(call simulation_check,$(CHECK_BUILD)/xprop/reset.log,\
	    $(CHECK_POPPY) tests/xprop/xprop_reset_tb.sv $(CHECK_NETLIST) --top xprop_reset_tb $(XPROP_ARGS))

own-checks:
	@failed=""; \
	for check in check-clocks check-gray check-scan-enable check-scan check-xprop; do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL own checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS own checks"

# Every check on a bad input, which it must reject: a clock-path slew limit
# that no tree meets, an rx_clk0 that reaches the pin 5 ns late, one Gray
# pointer flop of lane 0 made 2 ns slower, a scan_en that reaches its first
# buffer 25 ns late, a chain list that is one flop short, a netlist run
# without its core reset, and the two balance cases below.
NEGATIVE := $(CHECK_BUILD)/negative

# A case passes when the make call fails with the expected CHECK FAIL line.
NEGATIVE_CAUGHT = caught() { name=$$1; message=$$2; shift 2; "$$@" > $(NEGATIVE)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^CHECK FAIL.*$$message" $(NEGATIVE)/$$name.log; then \
	        echo "caught $$name: $$(grep -m 1 "^CHECK FAIL.*$$message" $(NEGATIVE)/$$name.log)"; \
	    else echo "CHECK FAIL $$name was not caught, see $(NEGATIVE)/$$name.log"; failed="$$failed $$name"; fi; }

# lane 2's clock mux 1.5 ns slow in capture mode
%/negative/slow_lane2_mux.sdc: $(CAPTURE_SDC)
	@mkdir -p $(@D)
	@{ cat $(CAPTURE_SDC); echo "set_assigned_delay -cell -from [get_pins {g_lane[2].u_rx_clk_mux.u_mux/A1}]" \
	    "-to [get_pins {g_lane[2].u_rx_clk_mux.u_mux/X}] 1.5"; } > $@

# Test clock balance on two bad inputs: the 1.1 database, whose lane 3 is
# early against core at the fast corner, and any database with lane 2's
# clock mux made 1.5 ns slow.
BALANCE_NEGATIVE_ODB ?= build/eco1/eco/ponrx.odb

check-clocks-balance-negative: $(NEGATIVE)/slow_lane2_mux.sdc
	@failed=""; $(NEGATIVE_CAUGHT); \
	caught balance_1.1 "scan_clk balance of lane3 at fast" $(MAKE) --no-print-directory check-clocks \
	    CLOCK_MODES=capture:$(CAPTURE_SDC) ODB=$(BALANCE_NEGATIVE_ODB) DEF= BALANCE_WINDOWS= CHECK_BUILD=$(NEGATIVE)/balance_1.1; \
	caught balance_mux "scan_clk balance of lane2" $(MAKE) --no-print-directory check-clocks \
	    CLOCK_MODES=capture:$(NEGATIVE)/slow_lane2_mux.sdc CHECK_BUILD=$(NEGATIVE)/balance_mux; \
	test -z "$$failed"

# A windows file that the clock check must refuse: missing, short of hclk
# at the fast corner and with a word for a number. Its own windows must
# also catch lane 2's clock mux made 1.5 ns slow.
check-clocks-windows-negative: $(NEGATIVE)/slow_lane2_mux.sdc
	@test -r "$(BALANCE_WINDOWS)" || { echo "CHECK FAIL cannot read the balance windows '$(BALANCE_WINDOWS)'"; exit 1; }
	@awk '!($$1 == "window" && $$2 == "hclk" && $$3 == "fast")' $(BALANCE_WINDOWS) > $(NEGATIVE)/windows_short.txt
	@awk '$$1 == "window" && !done { $$4 = "low"; done = 1 } { print }' $(BALANCE_WINDOWS) > $(NEGATIVE)/windows_garbled.txt
	@failed=""; $(NEGATIVE_CAUGHT); \
	caught windows_missing "cannot read the balance windows" $(MAKE) --no-print-directory check-clocks CHECK_CORNERS=slow \
	    CLOCK_MODES=capture:$(CAPTURE_SDC) BALANCE_WINDOWS=$(NEGATIVE)/no_windows.txt CHECK_BUILD=$(NEGATIVE)/windows_missing; \
	caught windows_short "no window for hclk at fast" $(MAKE) --no-print-directory check-clocks CHECK_CORNERS=slow \
	    CLOCK_MODES=capture:$(CAPTURE_SDC) BALANCE_WINDOWS=$(NEGATIVE)/windows_short.txt CHECK_BUILD=$(NEGATIVE)/windows_short; \
	caught windows_garbled "cannot parse line" $(MAKE) --no-print-directory check-clocks CHECK_CORNERS=slow \
	    CLOCK_MODES=capture:$(CAPTURE_SDC) BALANCE_WINDOWS=$(NEGATIVE)/windows_garbled.txt CHECK_BUILD=$(NEGATIVE)/windows_garbled; \
	caught windows_mux "scan_clk balance of lane2" $(MAKE) --no-print-directory check-clocks "CHECK_CORNERS=slow fast" \
	    BALANCE_WINDOWS=$(BALANCE_WINDOWS) \
	    CLOCK_MODES=capture:$(NEGATIVE)/slow_lane2_mux.sdc CHECK_BUILD=$(NEGATIVE)/windows_mux; \
	test -z "$$failed"

# The shift bench on lockup latches, with both the stand-in netlist of
# release 2.0's chain shape (tests/cases/scan_lockup.v) and a netlist of
# one domain a chain whose chain 0 starts with 100 flops moved to core's
# tree. Each must pass with a latch open while the launching clock is low,
# at zero delay and with the late trees, and must fail on the late trees
# without a latch and with a latch open while the clock is high. The stand-in
# must also fail when its chain list counts a latch as a flop. The runs
# without delays on a bad latch are reported, not judged.
LOCKUP_BUILD   := $(CHECK_BUILD)/scan_lockup
LOCKUP_NETLIST ?= build/eco2/eco/ponrx.v
LOCKUP_CHAINS  ?= build/place/scan_chains.txt
LOCKUP_POPPY   := $(CHECK_POPPY) tests/scan/scan_shift_tb.sv --top scan_shift_tb

check-scan-lockup:
	@test -r $(LOCKUP_NETLIST) -a -r $(LOCKUP_CHAINS) \
	    || { echo "CHECK FAIL cannot read $(LOCKUP_NETLIST) and $(LOCKUP_CHAINS)"; exit 1; }
	@mkdir -p $(LOCKUP_BUILD)
	@awk 'BEGIN { for (chain = 0; chain < 8; chain++) \
	    if (chain < 5) { \
	        for (position = 0; position < 8; position++) printf "%d core g_mixed[%d].g_core[%d].flop\n", chain, chain, position; \
	        for (position = 0; position < 4; position++) printf "%d %s g_mixed[%d].g_far[%d].flop\n", chain, \
	            (chain < 4 ? "lane" chain : "hclk"), chain, position; \
	    } else for (position = 0; position < 12; position++) printf "%d core g_core_only[%d].g_core[%d].flop\n", chain, chain, position }' \
	    > $(LOCKUP_BUILD)/standin_chains.txt
	@awk '{ print } NR == 8 { print "0 core g_mixed[0].lockup" }' $(LOCKUP_BUILD)/standin_chains.txt > $(LOCKUP_BUILD)/standin_latch_counted.txt
	@for latch in none low high; do \
	    $(PYTHON_EXE) tests/scan/lockup_netlist.py reclock --netlist $(LOCKUP_NETLIST) --chains $(LOCKUP_CHAINS) \
	        --latch $$latch --out $(LOCKUP_BUILD)/reclock_$$latch.v || exit 1; \
	done
	@failed=""; \
	lengths() { awk '{ length_of[$$1]++ } END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, length_of[chain] }' $$1; }; \
	run() { name=$$1; expect=$$2; shift 2; log=$(LOCKUP_BUILD)/$$name.log; "$$@" > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^CHECK PASS' $$log; then result=pass; \
	    elif [ $$status -ne 0 ] && grep -q '^CHECK FAIL scan chain' $$log; then result=fail; \
	    else result=none; fi; \
	    line="$$name: $$result ($$(grep -c '^mismatch' $$log) mismatches shown)"; \
	    if [ $$expect = any ] && [ $$result != none ]; then echo "note $$line, not judged"; \
	    elif [ $$result = $$expect ]; then echo "ok   $$line as required"; \
	    else echo "CHECK FAIL $$line, required $$expect, see $$log"; failed="$$failed $$name"; fi; }; \
	standin="$(LOCKUP_POPPY) tests/cases/scan_lockup.v $$(lengths $(LOCKUP_BUILD)/standin_chains.txt)"; \
	run standin_low pass $$standin; \
	run standin_low_late pass $$standin +late_ns=$(SCAN_LATE_NS); \
	run standin_none any $$standin +define+LOCKUP_NONE; \
	run standin_none_late fail $$standin +define+LOCKUP_NONE +late_ns=$(SCAN_LATE_NS); \
	run standin_high any $$standin +define+LOCKUP_HIGH; \
	run standin_high_late fail $$standin +define+LOCKUP_HIGH +late_ns=$(SCAN_LATE_NS); \
	run standin_latch_counted fail $(LOCKUP_POPPY) tests/cases/scan_lockup.v $$(lengths $(LOCKUP_BUILD)/standin_latch_counted.txt); \
	moved="$$(lengths $(LOCKUP_CHAINS))"; \
	run reclock_low pass $(LOCKUP_POPPY) $(LOCKUP_BUILD)/reclock_low.v $$moved; \
	run reclock_low_late pass $(LOCKUP_POPPY) $(LOCKUP_BUILD)/reclock_low.v $$moved +late_ns=$(SCAN_LATE_NS); \
	run reclock_none any $(LOCKUP_POPPY) $(LOCKUP_BUILD)/reclock_none.v $$moved; \
	run reclock_none_late fail $(LOCKUP_POPPY) $(LOCKUP_BUILD)/reclock_none.v $$moved +late_ns=$(SCAN_LATE_NS); \
	run reclock_high_late fail $(LOCKUP_POPPY) $(LOCKUP_BUILD)/reclock_high.v $$moved +late_ns=$(SCAN_LATE_NS); \
	if [ -n "$$failed" ]; then echo "CHECK FAIL scan shift on lockup latches:$$failed"; exit 1; fi; \
	echo "CHECK PASS scan shift on lockup latches"

# A netlist with its lockup latches taken out must fail the late-tree shift
# run. It needs a netlist with latches, which releases 1.0 to 1.2 lack.
check-scan-skew-negative:
	@test -r "$(CHECK_NETLIST)" || { echo "CHECK FAIL cannot read the netlist '$(CHECK_NETLIST)'"; exit 1; }
	@mkdir -p $(NEGATIVE)
	@$(PYTHON_EXE) tests/scan/lockup_netlist.py bypass --netlist $(CHECK_NETLIST) --out $(NEGATIVE)/no_lockup.v \
	    || { echo "CHECK FAIL cannot take the lockup latches out of $(CHECK_NETLIST)"; exit 1; }
	@failed=""; $(NEGATIVE_CAUGHT); \
	caught scan_no_lockup "scan chain" $(MAKE) --no-print-directory check-scan-skew NETLIST=$(NEGATIVE)/no_lockup.v \
	    CHECK_BUILD=$(NEGATIVE)/no_lockup; \
	test -z "$$failed"

own-checks-negative:
	@mkdir -p $(NEGATIVE)
	@{ cat $(FUNC_SDC); echo "set_max_transition 0.05 -clock_path [all_clocks]"; } > $(NEGATIVE)/slew_limit.sdc
	@{ cat $(FUNC_SDC); echo "set_clock_latency -source 5.0 [get_clocks rx_clk0]"; } > $(NEGATIVE)/late_rx_clk0.sdc
	@{ cat $(FUNC_SDC); echo "set_assigned_delay -cell -from [get_pins {g_lane[0].u_elastic_buf.wr_gray[0]*/CLK}]" \
	    "-to [get_pins {g_lane[0].u_elastic_buf.wr_gray[0]*/Q}] 2.0"; } > $(NEGATIVE)/slow_gray_bit.sdc
	@{ cat $(CAPTURE_SDC); echo "set_assigned_delay -net -from [get_ports scan_en]" \
	    "-to [get_pins -of_objects [get_nets scan_en] -filter {direction == input}] 25.0"; } > $(NEGATIVE)/late_scan_en.sdc
	@awk '!($$1 == 5 && ++seen == 1)' $(SCAN_CHAINS) > $(NEGATIVE)/scan_chains_short.txt
	@failed=""; $(NEGATIVE_CAUGHT); \
	caught slew "clock-path slew" $(MAKE) --no-print-directory check-clocks CLOCK_MODES=func:$(NEGATIVE)/slew_limit.sdc CHECK_BUILD=$(NEGATIVE); \
	caught gray_arrival "Gray arrival" $(MAKE) --no-print-directory check-gray FUNC_SDC=$(NEGATIVE)/late_rx_clk0.sdc CHECK_BUILD=$(NEGATIVE); \
	caught gray_skew "Gray bit-to-bit skew" $(MAKE) --no-print-directory check-gray FUNC_SDC=$(NEGATIVE)/slow_gray_bit.sdc CHECK_BUILD=$(NEGATIVE); \
	caught scan_enable "scan_en settle" $(MAKE) --no-print-directory check-scan-enable CAPTURE_SDC=$(NEGATIVE)/late_scan_en.sdc CHECK_BUILD=$(NEGATIVE); \
	caught scan "scan chain" $(MAKE) --no-print-directory check-scan SCAN_CHAINS=$(NEGATIVE)/scan_chains_short.txt CHECK_BUILD=$(NEGATIVE); \
	caught xprop "X or Z" $(MAKE) --no-print-directory check-xprop XPROP_ARGS=+core_reset_cycles=0 CHECK_BUILD=$(NEGATIVE); \
	$(MAKE) --no-print-directory check-clocks-balance-negative || failed="$$failed balance"; \
	test -z "$$failed"

# Test clock balance windows of a layout, one laypnr session a corner in
# capture mode, written as "window DOMAIN CORNER LOWER UPPER GAP" lines.
# The file starts with the command that made it, so that a committed copy
# names its generator. Release 2.0 holds the typical corner to its window
# too.
BALANCE_CORNERS     := slow typical fast
BALANCE_WINDOWS_OUT ?= $(CHECK_BUILD)/balance_windows/balance_windows.txt

.PHONY: balance-windows
balance-windows:
	@mkdir -p $(CHECK_BUILD)/balance_windows $(dir $(BALANCE_WINDOWS_OUT))
	@out=$(CHECK_BUILD)/balance_windows; \
	for corner in $(BALANCE_CORNERS); do \
	    log=$$out/capture_$$corner.log; part=$$out/windows_$$corner.txt; rm -f $$part; \
	    CHECK_ODB="$(ODB)" CHECK_DEF="$(DEF)" CHECK_SDC=$(CAPTURE_SDC) CHECK_MODE=capture CHECK_CORNER=$$corner \
	        CHECK_OUT=$$out BALANCE_WINDOWS_PART=$$part laypnr -exit signoff/scripts/balance_windows.tcl > $$log 2>&1; \
	        status=$$?; \
	    grep -E '^(WINDOW|path|note|layout|CHECK)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log || [ "$$(grep -c '^window ' $$part 2>/dev/null)" != 5 ]; then \
	        grep -q '^CHECK FAIL' $$log || echo "CHECK FAIL balance windows at $$corner ended without five windows, see $$log"; \
	        exit 1; \
	    fi; \
	done; \
	{ echo "# Generated by make balance-windows $(if $(DEF),DEF=$(DEF),ODB=$(ODB)) CAPTURE_SDC=$(CAPTURE_SDC)" \
	    "BALANCE_WINDOWS_OUT=$(BALANCE_WINDOWS_OUT) (signoff/scripts/balance_windows.tcl), not edited by hand"; \
	  echo "# window DOMAIN CORNER LOWER UPPER GAP, in ns, for the mean scan_clk gap of DOMAIN to core"; \
	  for corner in $(BALANCE_CORNERS); do cat $$out/windows_$$corner.txt; done; } > $(BALANCE_WINDOWS_OUT); \
	echo "CHECK PASS balance windows written to $(BALANCE_WINDOWS_OUT)"

# Slack by launch and capture domain, with scan_clk's arrival per domain, in
# both test modes at every corner (runs capture-1 and eco-2). Every endpoint
# within REPORT_WINDOW of its worst slack is counted.
REPORT_WINDOW ?= 0.6

.PHONY: report-domains
report-domains:
	@mkdir -p $(CHECK_BUILD)/domains; failed=0; \
	for mode in capture shift; do \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(CHECK_BUILD)/domains/$${mode}_$$corner.log; \
	        REPORT_WINDOW=$(REPORT_WINDOW) CHECK_ODB="$(ODB)" CHECK_DEF="$(DEF)" CHECK_SDC=sdc/ponrx_$$mode.sdc \
	            CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_BUILD)/domains \
	            laypnr -exit signoff/scripts/report_domains.tcl > $$log 2>&1 || failed=1; \
	        grep -E '^(ARRIVAL|MISSES|PAIR|CHECK)' $$log; \
	        grep -q '^CHECK PASS' $$log || { echo "CHECK FAIL report in $$mode at $$corner ended without a verdict, see $$log"; failed=1; }; \
	    done; \
	done; exit $$failed
