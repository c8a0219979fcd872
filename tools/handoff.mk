# trial top on laypnr

TRIAL_TOP := build/trial_top
TRIAL_TOP_NEGATIVE := build/trial_top_negative
# the hand-off's views
TRIAL_VIEWS ?= $(HANDOFF_VIEWS)

.PHONY: trial-top trial-top-negative
trial-top: $(TRIAL_TOP)/trial_top.rpt

$(TRIAL_TOP)/trial_top.rpt: $(TRIAL_VIEWS)/ponrx_typical.lib flow/settings.tcl flow/trial_top.tcl
	@mkdir -p $(TRIAL_TOP)
	TRIAL_LEF=$(TRIAL_VIEWS)/ponrx.lef $(LAYPNR) -exit flow/trial_top.tcl > $(TRIAL_TOP)/trial_top.log 2>&1 || { tail -30 $(TRIAL_TOP)/trial_top.log; exit 1; }
	@grep -E '^(net |VDD |VSS |TopVia2 |TM2\.bR|edge |signal |router |CHECK )' $@

# A bad input must fail the trial top with the miss that it was made for.
define trial_top_negative
	@mkdir -p $(TRIAL_TOP_NEGATIVE)/$(1)
	@if $(2) TRIAL_DIR=$(TRIAL_TOP_NEGATIVE)/$(1) $(LAYPNR) -exit flow/trial_top.tcl \
	        > $(TRIAL_TOP_NEGATIVE)/$(1)/trial_top.log 2>&1; then \
	    echo "CHECK FAIL trial top negative run $(1): it passed"; exit 1; \
	fi
	@grep -q '^MISS .*$(3)' $(TRIAL_TOP_NEGATIVE)/$(1)/trial_top.rpt \
	    || { tail -20 $(TRIAL_TOP_NEGATIVE)/$(1)/trial_top.log; echo "CHECK FAIL trial top negative run $(1): no miss for $(3)"; exit 1; }
	@echo "CHECK PASS trial top negative run $(1): $$(grep -c '^MISS' $(TRIAL_TOP_NEGATIVE)/$(1)/trial_top.rpt) misses, first: $$(grep -m 1 '^MISS' $(TRIAL_TOP_NEGATIVE)/$(1)/trial_top.rpt)"
endef

# The writer's own abstract blocks TopMetal1 over the pins, 3 um between the
# straps breaks TM2.bR, one VDD pin shortened to lie between the first VDD
# and VSS straps gets no cut, and on the hand-off LEF with its signal pin
# layers blocked again no signal wire reaches a pin clear of the obstruction.
trial-top-negative: $(TRIAL_VIEWS)/ponrx_typical.lib flow/trial_top.tcl $(LEF_NEGATIVE)/ponrx_uncut.lef
	$(call trial_top_negative,abstract,TRIAL_LEF=$(TRIAL_VIEWS)/ponrx_abstract.lef,TopVia2 arrays land under)
	$(call trial_top_negative,spacing,TRIAL_LEF=$(TRIAL_VIEWS)/ponrx.lef TRIAL_STRAP_SPACING=3,TM2.bR)
	@mkdir -p $(TRIAL_TOP_NEGATIVE)/short_pin
	awk '/^ *PIN VDD/ { pin = 1 } pin && /^ *RECT/ && !done { $$3 = "32.00"; $$5 = "58.00"; done = 1 } { print }' \
	    $(TRIAL_VIEWS)/ponrx.lef > $(TRIAL_TOP_NEGATIVE)/short_pin/ponrx.lef
	$(call trial_top_negative,short_pin,TRIAL_LEF=$(TRIAL_TOP_NEGATIVE)/short_pin/ponrx.lef,VDD  pin .* 0 cuts)
	$(call trial_top_negative,uncut,TRIAL_LEF=$(LEF_NEGATIVE)/ponrx_uncut.lef,no signal pin on the)
