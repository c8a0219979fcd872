# Port parser, REPORT extractor and the timestamp check: lint, unit
# testbenches, synthesis alone

PARSER_BUILD := build/parser
PARSER_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PARSER_CELLS := -v $(PARSER_KIT)/sg13g2_stdcell.v -v $(PARSER_KIT)/sg13g2_udp.v
PARSER_SEEDS := 1 2 3 4

PARSER_RTL  := rtl/ponrx_port_parser.v
REPORT_RTL  := rtl/ponrx_report_extract.v rtl/ponrx_clock_gate.v
PARSER_TB   := tests/parser/port_parser_tb.sv
REPORT_TB   := tests/parser/report_extract_tb.sv

PARSER_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# +define+ENTRY_BITS=12 for a parser that takes the early bit
PARSER_DEFINES ?=

.PHONY: lint-parser test-parser test-parser-poppy test-parser-verilator test-parser-negative synth-parser

lint-parser:
	verilator --lint-only -Wall --timescale 1ns/1ps tests/parser/lint.vlt $(PARSER_RTL) \
	    --top-module ponrx_port_parser
	verilator --lint-only -Wall --timescale 1ns/1ps tests/parser/lint.vlt $(REPORT_RTL) $(PARSER_CELLS) \
	    --top-module ponrx_report_extract

# A run passes when the simulator exits 0 and prints BENCH PASS. A bad
# input passes only when the run fails with the named message.
PARSER_CHECK := check() { log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
    echo "pass $$log"; else echo "FAIL $$log"; tail -n 5 $$log; failed=1; fi; }; \
    caught() { log=$$1; message=$$2; shift 2; "$$@" > $$log 2>&1; status=$$?; \
    if [ $$status -ne 0 ] && grep -q "$$message" $$log; then echo "pass $$log (caught)"; \
    else echo "FAIL $$log: the check did not fire"; failed=1; fi; }; failed=0

test-parser-poppy:
	@mkdir -p $(PARSER_BUILD)/logs
	@$(PARSER_CHECK); \
	for seed in $(PARSER_SEEDS); do \
	    check $(PARSER_BUILD)/logs/poppy_parser_$$seed.log \
	        poppy sim $(PARSER_TB) $(PARSER_RTL) $(PARSER_DEFINES) --top port_parser_tb --seed $$seed +seed=$$seed; \
	    check $(PARSER_BUILD)/logs/poppy_report_$$seed.log \
	        poppy sim $(REPORT_TB) $(REPORT_RTL) $(PARSER_CELLS) --timescale 1ns/1ps \
	        --top report_extract_tb --seed $$seed +seed=$$seed; \
	done; \
	exit $$failed

$(PARSER_BUILD)/verilator/port_parser_tb: $(PARSER_TB) $(PARSER_RTL)
	@mkdir -p $(PARSER_BUILD)/verilator
	$(PARSER_VERILATOR) $(subst +define+,-D,$(PARSER_DEFINES)) $^ --top-module port_parser_tb -Mdir $(PARSER_BUILD)/verilator/parser_obj \
	    -o ../port_parser_tb > $(PARSER_BUILD)/verilator/port_parser_tb.log 2>&1

$(PARSER_BUILD)/verilator/report_extract_tb: $(REPORT_TB) $(REPORT_RTL)
	@mkdir -p $(PARSER_BUILD)/verilator
	$(PARSER_VERILATOR) $^ $(PARSER_CELLS) --top-module report_extract_tb \
	    -Mdir $(PARSER_BUILD)/verilator/report_obj -o ../report_extract_tb \
	    > $(PARSER_BUILD)/verilator/report_extract_tb.log 2>&1

test-parser-verilator: $(PARSER_BUILD)/verilator/port_parser_tb $(PARSER_BUILD)/verilator/report_extract_tb
	@mkdir -p $(PARSER_BUILD)/logs
	@$(PARSER_CHECK); \
	for seed in $(PARSER_SEEDS); do \
	    check $(PARSER_BUILD)/logs/verilator_parser_$$seed.log \
	        $(PARSER_BUILD)/verilator/port_parser_tb +seed=$$seed; \
	    check $(PARSER_BUILD)/logs/verilator_report_$$seed.log \
	        $(PARSER_BUILD)/verilator/report_extract_tb +seed=$$seed; \
	done; \
	exit $$failed

test-parser-negative: $(PARSER_BUILD)/verilator/port_parser_tb $(PARSER_BUILD)/verilator/report_extract_tb
	@mkdir -p $(PARSER_BUILD)/logs
	@$(PARSER_CHECK); \
	caught $(PARSER_BUILD)/logs/bad_stamp.log "start llid .* stamp" \
	    $(PARSER_BUILD)/verilator/port_parser_tb +inject=stamp; \
	if [ -n "$(PARSER_DEFINES)" ]; then \
	    caught $(PARSER_BUILD)/logs/bad_early.log "start llid .* stamp" \
	        $(PARSER_BUILD)/verilator/port_parser_tb +inject=early; \
	fi; \
	caught $(PARSER_BUILD)/logs/bad_fcs_bytes.log "beat 6 is" \
	    $(PARSER_BUILD)/verilator/report_extract_tb +inject=fcs; \
	exit $$failed

test-parser: lint-parser test-parser-poppy test-parser-verilator test-parser-negative

# synthesis of each unit alone at the slow corner
synth-parser: $(PARSER_BUILD)/synth/ponrx_port_parser.v $(PARSER_BUILD)/synth/ponrx_report_extract.v
	@cat $(PARSER_BUILD)/synth/ponrx_port_parser/counts.txt $(PARSER_BUILD)/synth/ponrx_report_extract/counts.txt

$(PARSER_BUILD)/synth/ponrx_port_parser.v: tools/parser_synth.tcl tests/parser/port_parser.sdc $(PARSER_RTL)
	@mkdir -p $(PARSER_BUILD)/synth
	gatesyn tools/parser_synth.tcl top=ponrx_port_parser sdc=tests/parser/port_parser.sdc \
	    out=$(PARSER_BUILD)/synth $(PARSER_RTL) > $(PARSER_BUILD)/synth/ponrx_port_parser.log 2>&1 \
	    || { tail -n 20 $(PARSER_BUILD)/synth/ponrx_port_parser.log; exit 1; }

$(PARSER_BUILD)/synth/ponrx_report_extract.v: tools/parser_synth.tcl tests/parser/report_extract.sdc $(REPORT_RTL)
	@mkdir -p $(PARSER_BUILD)/synth
	gatesyn tools/parser_synth.tcl top=ponrx_report_extract sdc=tests/parser/report_extract.sdc \
	    out=$(PARSER_BUILD)/synth $(REPORT_RTL) > $(PARSER_BUILD)/synth/ponrx_report_extract.log 2>&1 \
	    || { tail -n 20 $(PARSER_BUILD)/synth/ponrx_report_extract.log; exit 1; }

# Timestamp check: the lane path at the top's TS_OFFSET, TS_EARLY and
# EB_DEPTH. A top without TS_EARLY has 11-bit buffer entries.
TIMESTAMP_TB  := tests/timestamp/timestamp_tb.sv
TIMESTAMP_RTL := rtl/ponrx_reset_sync.v rtl/ponrx_time_base.v rtl/ponrx_lane_rx.v rtl/ponrx_decode_8b10b.v \
    rtl/ponrx_sync.v rtl/ponrx_elastic_buf.v rtl/ponrx_port_parser.v
TIMESTAMP_TOP ?= rtl/ponrx.v
TOP_TS_OFFSET := $(shell sed -n 's/^ *parameter TS_OFFSET *= *\([0-9][0-9]*\).*/\1/p' $(TIMESTAMP_TOP))
TOP_TS_EARLY  := $(shell sed -n 's/^ *parameter TS_EARLY *= *\([0-9][0-9]*\).*/\1/p' $(TIMESTAMP_TOP))
TOP_EB_DEPTH  := $(shell sed -n 's/^ *parameter EB_DEPTH *= *\([0-9][0-9]*\).*/\1/p' $(TIMESTAMP_TOP))
TIMESTAMP_BAD := $(shell expr $(TOP_TS_OFFSET) + 3 2>/dev/null)
TIMESTAMP_LATE := $(shell expr $(TOP_TS_OFFSET) - 1 2>/dev/null)
TIMESTAMP_DEFINES = +define+TS_OFFSET=$(1) +define+EB_DEPTH=$(TOP_EB_DEPTH) \
    $(if $(TOP_TS_EARLY),+define+TS_EARLY=$(TOP_TS_EARLY) +define+ENTRY_BITS=12)

.PHONY: check-timestamp check-timestamp-negative check-timestamp-reading-negative

TIMESTAMP_BIN := $(PARSER_BUILD)/timestamp/timestamp_tb_$(TOP_TS_OFFSET)_$(TOP_EB_DEPTH)$(TOP_TS_EARLY:%=_%)

$(TIMESTAMP_BIN): $(TIMESTAMP_TB) $(TIMESTAMP_RTL) $(TIMESTAMP_TOP)
	@test -n "$(TOP_TS_OFFSET)" -a -n "$(TOP_EB_DEPTH)" || { echo "CHECK FAIL no TS_OFFSET or EB_DEPTH in $(TIMESTAMP_TOP)"; exit 1; }
	@mkdir -p $(PARSER_BUILD)/timestamp
	$(PARSER_VERILATOR) $(subst +define+,-D,$(call TIMESTAMP_DEFINES,$(TOP_TS_OFFSET))) $(TIMESTAMP_TB) $(TIMESTAMP_RTL) \
	    --top-module timestamp_tb -Mdir $(TIMESTAMP_BIN).obj -o ../$(notdir $(TIMESTAMP_BIN)) \
	    > $(PARSER_BUILD)/timestamp/verilator.log 2>&1

# The simulator run gives the figure. The Verilator run must agree with it.
check-timestamp: $(TIMESTAMP_BIN)
	@test -n "$(TOP_TS_OFFSET)" -a -n "$(TOP_EB_DEPTH)" || { echo "CHECK FAIL no TS_OFFSET or EB_DEPTH in $(TIMESTAMP_TOP)"; exit 1; }
	@echo "checking TS_OFFSET $(TOP_TS_OFFSET), TS_EARLY $(or $(TOP_TS_EARLY),none) and EB_DEPTH $(TOP_EB_DEPTH)"
	@poppy sim $(TIMESTAMP_TB) $(TIMESTAMP_RTL) --top timestamp_tb $(call TIMESTAMP_DEFINES,$(TOP_TS_OFFSET)) \
	    > $(PARSER_BUILD)/timestamp/poppy.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|CHECK|stamps|error window|capture reading|worst|frames|cases|TS_EARLY)' $(PARSER_BUILD)/timestamp/poppy.log; \
	test $$status -eq 0 && grep -q '^CHECK PASS timestamp' $(PARSER_BUILD)/timestamp/poppy.log
	@$(TIMESTAMP_BIN) > $(PARSER_BUILD)/timestamp/run.log 2>&1; status=$$?; \
	verilator_figure=$$(grep '^FIGURE' $(PARSER_BUILD)/timestamp/run.log); \
	poppy_figure=$$(grep '^FIGURE' $(PARSER_BUILD)/timestamp/poppy.log); \
	[ -n "$$verilator_figure" ] && [ "$$verilator_figure" = "$$poppy_figure" ] \
	    || { echo "CHECK FAIL the Verilator run gives '$$verilator_figure'"; exit 1; }; \
	test $$status -eq 0 && grep -q '^CHECK PASS timestamp' $(PARSER_BUILD)/timestamp/run.log

# TS_OFFSET three cycles off must fail the check
check-timestamp-negative:
	@mkdir -p $(PARSER_BUILD)/timestamp
	@poppy sim $(TIMESTAMP_TB) $(TIMESTAMP_RTL) --top timestamp_tb $(call TIMESTAMP_DEFINES,$(TIMESTAMP_BAD)) \
	    > $(PARSER_BUILD)/timestamp/negative.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|CHECK)' $(PARSER_BUILD)/timestamp/negative.log; \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL worst error' $(PARSER_BUILD)/timestamp/negative.log; then \
	    echo "pass: TS_OFFSET $(TIMESTAMP_BAD) is caught"; else echo "FAIL: TS_OFFSET $(TIMESTAMP_BAD) was not caught"; exit 1; fi

# Stamps one core cycle late must fail on the launch window while the
# capture reading still passes them, which shows what the capture reading
# missed. Only a top with the early bit has the margin for that.
check-timestamp-reading-negative:
	@test -n "$(TOP_TS_EARLY)" || { echo "CHECK FAIL $(TIMESTAMP_TOP) has no TS_EARLY"; exit 1; }
	@mkdir -p $(PARSER_BUILD)/timestamp
	@log=$(PARSER_BUILD)/timestamp/reading_negative.log; \
	poppy sim $(TIMESTAMP_TB) $(TIMESTAMP_RTL) --top timestamp_tb $(call TIMESTAMP_DEFINES,$(TIMESTAMP_LATE)) \
	    > $$log 2>&1; status=$$?; \
	grep -E '^(FIGURE|CHECK|capture reading|error window .* launch window$$)' $$log; \
	capture=$$(sed -n 's/^capture reading: .*, worst \([0-9.]*\) ns$$/\1/p' $$log); \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL worst error' $$log && [ -n "$$capture" ] \
	    && awk "BEGIN { exit !($$capture <= 16.0) }"; then \
	    echo "pass: TS_OFFSET $(TIMESTAMP_LATE) fails on the launch window and passes the capture reading ($$capture ns)"; \
	else echo "FAIL: TS_OFFSET $(TIMESTAMP_LATE) does not separate the two readings, see $$log"; exit 1; fi
