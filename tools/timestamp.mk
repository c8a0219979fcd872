# Timestamp check on the routed layout's clock latencies: laypnr measures
# them, Poppy runs the timestamp testbench with them

TIMESTAMP_LAYOUT      ?= build/timestamp_layout
TIMESTAMP_LAYOUT_ODB  ?= build/eco/ponrx.odb
TIMESTAMP_LAYOUT_SPEF ?= build/eco/reports/ponrx.spef
TIMESTAMP_CORNERS     := slow fast
TIMESTAMP_LIMIT       := 16.0

# core_clk made later at every synchronizer, for the negative run
TIMESTAMP_LATE_CORE_NS ?= 0.0

# runs side by side, one thread each
TIMESTAMP_JOBS ?= 4

# Five first rx_clk edges 0.1 ns apart sample the rx phase on a 0.1 ns grid.
TIMESTAMP_STARTS := 1.3 1.4 1.5 1.6 1.7

# Recursive, because parser.mk defines the bench and the top's parameters.
TIMESTAMP_POPPY = poppy sim --threads 1 --build-threads 1 $(TIMESTAMP_TB) $(TIMESTAMP_RTL) --top timestamp_tb \
    $(call TIMESTAMP_DEFINES,$(TOP_TS_OFFSET))

.PHONY: check-timestamp-layout check-timestamp-layout-negative check-timestamp-layout-reading-negative

# Inputs and the latencies at each corner, in $(TIMESTAMP_LAYOUT). The
# extraction is copied, because the scaled copies are written beside it.
# $(1) corners
define timestamp_latency
	@test -n "$(TOP_TS_OFFSET)" -a -n "$(TOP_EB_DEPTH)" || { echo "CHECK FAIL no TS_OFFSET or EB_DEPTH in rtl/ponrx.v"; exit 1; }
	@test -r $(TIMESTAMP_LAYOUT_ODB) -a -r $(TIMESTAMP_LAYOUT_SPEF) \
	    || { echo "CHECK FAIL cannot read $(TIMESTAMP_LAYOUT_ODB) and $(TIMESTAMP_LAYOUT_SPEF)"; exit 1; }
	@test ! $(TIMESTAMP_LAYOUT_SPEF) -ot $(TIMESTAMP_LAYOUT_ODB) \
	    || { echo "CHECK FAIL $(TIMESTAMP_LAYOUT_SPEF) is older than $(TIMESTAMP_LAYOUT_ODB)"; exit 1; }
	@mkdir -p $(TIMESTAMP_LAYOUT)
	@cp $(TIMESTAMP_LAYOUT_SPEF) $(TIMESTAMP_LAYOUT)/ponrx.spef
	@for corner in $(1); do \
	    log=$(TIMESTAMP_LAYOUT)/latency_$$corner.log; table=$(TIMESTAMP_LAYOUT)/latency_$$corner.txt; rm -f $$table; \
	    TIMESTAMP_CORNER=$$corner TIMESTAMP_ODB=$(TIMESTAMP_LAYOUT_ODB) TIMESTAMP_SPEF=$(TIMESTAMP_LAYOUT)/ponrx.spef \
	        TIMESTAMP_OUT=$(TIMESTAMP_LAYOUT) laypnr -exit signoff/scripts/timestamp_latency.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(CHECK|layout|core_clk (at|mean)|lane [0-3] (rx_clk|crossing))' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log || [ "$$(wc -l < $$table)" -ne 8 ]; then \
	        grep -q '^CHECK FAIL' $$log || echo "CHECK FAIL latencies at $$corner ended without a verdict, see $$log"; \
	        exit 1; \
	    fi; \
	done
endef

# Every lane at both corners, once with core_clk at its latest against the
# Gray pointer at its earliest and once the other way round, at each start,
# and the ideal clocks on the same grid for comparison.
check-timestamp-layout:
	@rm -rf $(TIMESTAMP_LAYOUT)/runs
	$(call timestamp_latency,$(TIMESTAMP_CORNERS))
	@mkdir -p $(TIMESTAMP_LAYOUT)/runs
	@for start in $(TIMESTAMP_STARTS); do \
	    echo "ideal_$$start +rx_start_ns=$$start"; \
	    for corner in $(TIMESTAMP_CORNERS); do \
	        while read corner lane case rx gray core time mean; do \
	            core=$$(awk "BEGIN { printf \"%.3f\", $$core + $(TIMESTAMP_LATE_CORE_NS) }"); \
	            echo "$${corner}_lane$${lane}_$${case}_$$start +rx_start_ns=$$start +rx_latency_ns=$$rx" \
	                "+gray_arrival_ns=$$gray +core_latency_ns=$$core +time_latency_ns=$$time +core_mean_ns=$$mean"; \
	        done < $(TIMESTAMP_LAYOUT)/latency_$$corner.txt; \
	    done; \
	done > $(TIMESTAMP_LAYOUT)/runs/jobs.txt
	@echo "running $$(wc -l < $(TIMESTAMP_LAYOUT)/runs/jobs.txt) sweeps at TS_OFFSET $(TOP_TS_OFFSET), TS_EARLY $(or $(TOP_TS_EARLY),none) and EB_DEPTH $(TOP_EB_DEPTH)"
	@xargs -P $(TIMESTAMP_JOBS) -L 1 sh -c '$(TIMESTAMP_POPPY) "$$@" > $(TIMESTAMP_LAYOUT)/runs/$$0.log 2>&1; \
	    echo "exit $$?" >> $(TIMESTAMP_LAYOUT)/runs/$$0.log' < $(TIMESTAMP_LAYOUT)/runs/jobs.txt
	@awk -v corners="ideal $(TIMESTAMP_CORNERS)" -v starts=$(words $(TIMESTAMP_STARTS)) -v limit=$(TIMESTAMP_LIMIT) \
	    -f tests/timestamp/layout_summary.awk $(TIMESTAMP_LAYOUT)/runs/*.log > $(TIMESTAMP_LAYOUT)/summary.txt; \
	    status=$$?; cat $(TIMESTAMP_LAYOUT)/summary.txt; exit $$status

# The whole check with core_clk 5 ns later at every synchronizer, read side
# and parser must fail at both corners.
check-timestamp-layout-negative:
	@mkdir -p $(TIMESTAMP_LAYOUT)/negative
	@log=$(TIMESTAMP_LAYOUT)/negative/late_core_clk.log; \
	$(MAKE) --no-print-directory check-timestamp-layout TIMESTAMP_LAYOUT=$(TIMESTAMP_LAYOUT)/negative \
	    TIMESTAMP_LATE_CORE_NS=5.0 > $$log 2>&1; status=$$?; \
	grep -E '^(slow|fast):|^FIGURE|^CHECK FAIL (slow: |fast: |timestamp)' $$log; \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL slow: worst error' $$log && grep -q '^CHECK FAIL fast: worst error' $$log; then \
	    echo "pass: core_clk 5 ns late at the synchronizers is caught at both corners"; \
	else \
	    echo "CHECK FAIL core_clk 5 ns late at the synchronizers was not caught, see $$log"; exit 1; \
	fi

# RTL whose stamps the capture reading passed on this layout (release 3.0's
# on release 4.0's, for example) must fail at one corner or both, each
# failing corner with its capture reading within the limit.
check-timestamp-layout-reading-negative:
	@mkdir -p $(TIMESTAMP_LAYOUT)/reading_negative
	@log=$(TIMESTAMP_LAYOUT)/reading_negative/check.log; \
	$(MAKE) --no-print-directory check-timestamp-layout TIMESTAMP_LAYOUT=$(TIMESTAMP_LAYOUT)/reading_negative \
	    > $$log 2>&1; status=$$?; \
	grep -E '^(slow|fast):|^FIGURE|^CHECK FAIL (slow|fast): |capture reading' $$log; \
	missed=$$(awk -v limit=$(TIMESTAMP_LIMIT) '/^(slow|fast):/ { corner = $$1 } \
	    /^    capture reading, for comparison:/ { capture[corner] = $$(NF - 1) + 0 } \
	    /^CHECK FAIL (slow|fast): worst error/ { failed[$$3] = 1 } \
	    END { for (c in failed) { count++; if (!(c in capture) || capture[c] > limit + 0) bad = 1 } \
	        print bad ? 0 : count + 0 }' $$log); \
	if [ $$status -ne 0 ] && [ "$$missed" -gt 0 ]; then \
	    echo "pass: $$missed corners fail on the launch window and pass the capture reading"; \
	else echo "CHECK FAIL the layout check does not separate the two readings, see $$log"; exit 1; fi
