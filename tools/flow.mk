# layout stages on laypnr, and the picture on openroad

LAYPNR ?= laypnr
OPENROAD ?= openroad

# One stage script a call, with the tool's log beside the stage's checkpoint.
define pnr_stage
	@mkdir -p build/$(1)
	$(LAYPNR) -exit flow/$(2).tcl > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }
endef

# A check script prints every figure and then fails on any miss.
define check_stage
	@mkdir -p build/$(1)
	@$(LAYPNR) -exit flow/$(2).tcl > build/$(1)/$(2).log 2>&1; status=$$?; \
		grep -E '^(ok|MISS|    ) |^core |^floorplan check|^Error' build/$(1)/$(2).log; exit $$status
endef

# A constraint that matches nothing is only a warning in the timer, so the
# log of every stage that reads the SDC is searched for one.
define sdc_match_check
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing: one of its lists is empty\.)' build/$(1)/$(2).log \
		|| { echo "$(FUNC_SDC): a constraint matches nothing, see build/$(1)/$(2).log"; exit 1; }
endef

# laypnr draws no picture, so the viewer renders a stage's DEF offscreen.
define image_stage
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_init -exit flow/$(2).tcl > build/$(1)/$(2).log 2>&1 \
		|| { tail -20 build/$(1)/$(2).log; exit 1; }
endef

# Each view session loads one corner's Liberty, so that no corner's delays
# leak into another's model.
# $(1) corner or mode, $(2) build folder of the database (build by default)
define view_stage
	@mkdir -p $(or $(2),build)/views
	FLOW_BUILD=$(or $(2),build) VIEW_CORNER=$(1) $(LAYPNR) -exit flow/views.tcl > $(or $(2),build)/views/views_$(1).log 2>&1 \
		|| { tail -30 $(or $(2),build)/views/views_$(1).log; exit 1; }
endef

define mode_sdc_stage
	@mkdir -p $(or $(2),build)/views
	FLOW_BUILD=$(or $(2),build) VIEW_MODE=$(1) $(LAYPNR) -exit flow/mode_sdc.tcl > $(or $(2),build)/views/mode_sdc_$(1).log 2>&1 \
		|| { tail -30 $(or $(2),build)/views/mode_sdc_$(1).log; exit 1; }
endef

# A functional ECO's script on the routed database of the release before.
# $(1) the ECO's build folder, $(2) script, $(3) log
define eco_stage
	@mkdir -p $(1)/eco
	FLOW_BUILD=$(1) $(LAYPNR) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# A release 2.0 stage: release 1.1's netlist, laid out in build/r2.
# $(1) stage folder, $(2) script, $(3) log name
define r2_stage
	@mkdir -p $(R2)/$(1)
	FLOW_BUILD=$(R2) NETLIST=$(R2_NETLIST) $(LAYPNR) -exit $(2) > $(R2)/$(1)/$(3).log 2>&1 || { tail -30 $(R2)/$(1)/$(3).log; exit 1; }
endef

# A release 2.0 check script; $(3) sets its environment.
# $(1) stage folder, $(2) script, $(3) variables
define r2_check_stage
	@mkdir -p $(R2)/$(1)
	@FLOW_BUILD=$(R2) $(3) $(LAYPNR) -exit $(2) > $(R2)/$(1)/$(notdir $(basename $(2))).log 2>&1; status=$$?; \
		grep -E '^(ok|MISS|    ) |^core |^floorplan check|^Error' $(R2)/$(1)/$(notdir $(basename $(2))).log; exit $$status
endef

# A release 2.0 script whose exit status the caller reads.
# $(1) log, $(2) script, $(3) variables
define r2_script
FLOW_BUILD=$(R2) $(3) $(LAYPNR) -exit $(2) > $(1) 2>&1
endef

# Release 2.0's capture stop check, one session a corner. Every corner runs
# and prints its misses and figures, and on any miss the files in $(4) are
# removed, so that the stage's database is not kept.
# $(1) log folder under $(R2), $(2) corners, $(3) variables, $(4) files
define r2_capture_check
	@mkdir -p $(R2)/$(1)
	@failed=""; \
	for corner in $(2); do \
	    log=$(R2)/$(1)/capture_check_$$corner.log; \
	    FLOW_BUILD=$(R2) CAPTURE_CORNER=$$corner $(3) $(LAYPNR) -exit flow/r2/capture_check.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(MISS|FIGURE|CHECK|    )' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then \
	        failed="$$failed $$corner"; \
	        grep -q '^CHECK FAIL' $$log || echo "CHECK FAIL capture check at $$corner ended without a verdict, see $$log"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then $(if $(4),rm -f $(4);) echo "capture stop check failed at$$failed"; exit 1; fi
endef

# A release 3.0 stage: the 3.0 netlist laid out in build/r3, with 3.0's
# settings read on top of 2.0's.
# $(1) stage folder, $(2) script, $(3) log name
define r3_stage
	@mkdir -p $(R3)/$(1)
	FLOW_BUILD=$(R3) NETLIST=$(R3_NETLIST) LAYOUT_SETTINGS=$(R3_SETTINGS) $(LAYPNR) -exit $(2) > $(R3)/$(1)/$(3).log 2>&1 \
		|| { tail -30 $(R3)/$(1)/$(3).log; exit 1; }
endef

# A release 3.0 check script; $(3) sets its environment.
# $(1) stage folder, $(2) script, $(3) variables
define r3_check_stage
	@mkdir -p $(R3)/$(1)
	@FLOW_BUILD=$(R3) LAYOUT_SETTINGS=$(R3_SETTINGS) $(3) $(LAYPNR) -exit $(2) > $(R3)/$(1)/$(notdir $(basename $(2))).log 2>&1; \
		status=$$?; grep -E '^(ok|MISS|    ) |^core |^floorplan check|^Error' $(R3)/$(1)/$(notdir $(basename $(2))).log; exit $$status
endef

# A release 3.0 script whose exit status the caller reads.
# $(1) log, $(2) script, $(3) variables
define r3_script
FLOW_BUILD=$(R3) LAYOUT_SETTINGS=$(R3_SETTINGS) $(3) $(LAYPNR) -exit $(2) > $(1) 2>&1
endef

# Release 2.0's capture stop check with 3.0's settings, one session a
# corner. On any miss the files in $(4) are removed.
# $(1) log folder under $(R3), $(2) corners, $(3) variables, $(4) files
define r3_capture_check
	@mkdir -p $(R3)/$(1)
	@failed=""; \
	for corner in $(2); do \
	    log=$(R3)/$(1)/capture_check_$$corner.log; \
	    FLOW_BUILD=$(R3) LAYOUT_SETTINGS=$(R3_SETTINGS) CAPTURE_CORNER=$$corner $(3) $(LAYPNR) -exit flow/r2/capture_check.tcl \
	        > $$log 2>&1; status=$$?; \
	    grep -E '^(MISS|FIGURE|CHECK|    )' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then \
	        failed="$$failed $$corner"; \
	        grep -q '^CHECK FAIL' $$log || echo "CHECK FAIL capture check at $$corner ended without a verdict, see $$log"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then $(if $(4),rm -f $(4);) echo "capture stop check failed at$$failed"; exit 1; fi
endef

# Release 3.0's gate check after the tree, at the slow and typical corners
# in a session each. On any miss the files in $(3) are removed.
# $(1) stage folder, $(2) variables, $(3) files
define r3_gate_check
	@mkdir -p $(R3)/$(1)/reports
	@failed=""; \
	for corner in slow typical; do \
	    log=$(R3)/$(1)/gate_check_$$corner.log; \
	    FLOW_BUILD=$(R3) LAYOUT_SETTINGS=$(R3_SETTINGS) GATE_CORNER=$$corner \
	        GATE_REPORT=$(R3)/$(1)/reports/gates_$$corner.txt $(2) $(LAYPNR) -exit flow/r3/gate_check.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(MISS|FIGURE|CHECK|    )' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then \
	        failed="$$failed $$corner"; \
	        grep -q '^CHECK FAIL' $$log || echo "CHECK FAIL gate check at $$corner ended without a verdict, see $$log"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then $(if $(3),rm -f $(3);) echo "gate check failed at$$failed"; exit 1; fi
endef

# Release 3.0's power estimate on a stage's database.
# $(1) stage folder, $(2) variables
define r3_power
	@mkdir -p $(R3)/$(1)/reports
	@FLOW_BUILD=$(R3) LAYOUT_SETTINGS=$(R3_SETTINGS) POWER_LAYOUT=$(R3)/$(1)/ponrx.odb POWER_REPORT=$(R3)/$(1)/reports/power.txt \
	    $(2) $(LAYPNR) -exit flow/r3/power.tcl > $(R3)/$(1)/power.log 2>&1 || { tail -30 $(R3)/$(1)/power.log; exit 1; }
	@grep -E '^(activity|pins |Total|FIGURE)' $(R3)/$(1)/reports/power.txt
endef

# A release 4.0 stage: the 3.0 netlist laid out in build/r4, with 4.0's
# settings read on top of 3.0's and 2.0's, and 4.0's constraints.
# $(1) stage folder, $(2) script, $(3) log name
R4_ENV = FLOW_BUILD=$(R4) NETLIST=$(R4_NETLIST) LAYOUT_SETTINGS=$(R4_SETTINGS) FUNC_SDC=$(R4_FUNC_SDC)

define r4_stage
	@mkdir -p $(R4)/$(1)
	$(R4_ENV) $(LAYPNR) -exit $(2) > $(R4)/$(1)/$(3).log 2>&1 || { tail -30 $(R4)/$(1)/$(3).log; exit 1; }
endef

# A release 4.0 check script; $(3) sets its environment.
# $(1) stage folder, $(2) script, $(3) variables
define r4_check_stage
	@mkdir -p $(R4)/$(1)
	@$(R4_ENV) $(3) $(LAYPNR) -exit $(2) > $(R4)/$(1)/$(notdir $(basename $(2))).log 2>&1; \
		status=$$?; grep -E '^(ok|MISS|    ) |^core |^die |^floorplan check|^Error' $(R4)/$(1)/$(notdir $(basename $(2))).log; exit $$status
endef

# A release 4.0 script whose exit status the caller reads.
# $(1) log, $(2) script, $(3) variables
define r4_script
$(R4_ENV) $(3) $(LAYPNR) -exit $(2) > $(1) 2>&1
endef

# Release 2.0's capture stop check with 4.0's settings, one session a
# corner. On any miss the files in $(4) are removed.
# $(1) log folder under $(R4), $(2) corners, $(3) variables, $(4) files
define r4_capture_check
	@mkdir -p $(R4)/$(1)
	@failed=""; \
	for corner in $(2); do \
	    log=$(R4)/$(1)/capture_check_$$corner.log; \
	    $(R4_ENV) CAPTURE_CORNER=$$corner $(3) $(LAYPNR) -exit flow/r2/capture_check.tcl \
	        > $$log 2>&1; status=$$?; \
	    grep -E '^(MISS|FIGURE|CHECK|    )' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then \
	        failed="$$failed $$corner"; \
	        grep -q '^CHECK FAIL' $$log || echo "CHECK FAIL capture check at $$corner ended without a verdict, see $$log"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then $(if $(4),rm -f $(4);) echo "capture stop check failed at$$failed"; exit 1; fi
endef

# Release 3.0's gate check after the tree with 4.0's settings.
# $(1) stage folder, $(2) variables, $(3) files
define r4_gate_check
	@mkdir -p $(R4)/$(1)/reports
	@failed=""; \
	for corner in slow typical; do \
	    log=$(R4)/$(1)/gate_check_$$corner.log; \
	    $(R4_ENV) GATE_CORNER=$$corner GATE_REPORT=$(R4)/$(1)/reports/gates_$$corner.txt $(2) \
	        $(LAYPNR) -exit flow/r3/gate_check.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(MISS|FIGURE|CHECK|    )' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log; then \
	        failed="$$failed $$corner"; \
	        grep -q '^CHECK FAIL' $$log || echo "CHECK FAIL gate check at $$corner ended without a verdict, see $$log"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then $(if $(3),rm -f $(3);) echo "gate check failed at$$failed"; exit 1; fi
endef

# Release 4.0's power estimate on a stage's database.
# $(1) stage folder, $(2) variables
define r4_power
	@mkdir -p $(R4)/$(1)/reports
	@$(R4_ENV) POWER_LAYOUT=$(R4)/$(1)/ponrx.odb POWER_REPORT=$(R4)/$(1)/reports/power.txt \
	    $(2) $(LAYPNR) -exit flow/r3/power.tcl > $(R4)/$(1)/power.log 2>&1 || { tail -30 $(R4)/$(1)/power.log; exit 1; }
	@grep -E '^(activity|pins |Total|FIGURE)' $(R4)/$(1)/reports/power.txt
endef

# Area breakdown of a routed database, as in run r4-1.
# $(1) database, $(2) report folder
define r4_breakdown
	@mkdir -p $(2)
	BREAKDOWN_LAYOUT=$(1) BREAKDOWN_OUT=$(2) $(LAYPNR) -exit flow/r4/breakdown.tcl > $(2)/breakdown.log 2>&1 \
		|| { tail -20 $(2)/breakdown.log; exit 1; }
endef
