# ponrx build

NETLIST ?= build/synth/ponrx.v
FUNC_SDC ?= sdc/ponrx_func.sdc
export NETLIST FUNC_SDC

.PHONY: all floorplan scan pdn place place-report check-floorplan placed-image cts groute route route-report eco routed-image gds views FORCE
.DELETE_ON_ERROR:

all: place-report check-floorplan route-report eco gds views

# The release 1.1, 1.2 and 2.1 ECOs build in folders of their own.
ECO1      := build/eco1
ECO1_TREE := $(ECO1)/tree
ECO2      := build/eco2
ECO3      := build/eco3
ECO3_TREE := $(ECO3)/tree
# Release 2.0 is a new layout of release 1.1's netlist, and release 3.0 one
# of the 2.1 sources with clock gates added.
R2        := build/r2
R3        := build/r3
R3_TREE   := $(R3)/tree
# Release 4.0 lays out 3.0's netlist again in a smaller outline, and
# release 4.1 changes 3.0's sources.
R4        := build/r4
R41       := build/r41
R41_TREE  := $(R41)/tree

# Releases 1.0 and 1.1 have no capture mode, so their own clock checks run
# the functional and shift modes only.
CLOCK_MODES_1_1 = func:$(FUNC_SDC) shift:sdc/ponrx_shift.sdc

# The hand-off is release 4.1's. Another release sets HANDOFF_BUILD to its
# own build folder, and the LEF checks and the trial top take their views
# from there.
HANDOFF_BUILD ?= build/r41
HANDOFF_VIEWS ?= $(HANDOFF_BUILD)/views
LEF_NEGATIVE  := build/lef_negative

include tools/*.mk

# Stage stamps
# Each stage reruns when the content of an input changes, not its date. The
# stamp holds the inputs' hashes and is rewritten only when one differs.
# Its lines run under make -n too, so that a dry run lists only the stages
# whose inputs changed.
define stamp
	+@mkdir -p $(@D)
	+@sha256sum $(filter-out FORCE,$^) > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# floorplan
floorplan: build/floorplan/ponrx.odb

build/floorplan/inputs.sha256: $(NETLIST) flow/settings.tcl flow/floorplan.tcl FORCE
	$(stamp)

build/floorplan/ponrx.odb: build/floorplan/inputs.sha256
	$(call pnr_stage,floorplan,floorplan)

# scan replacement
scan: build/scan/ponrx.odb

build/scan/inputs.sha256: build/floorplan/ponrx.odb flow/settings.tcl flow/scan_replace.tcl FORCE
	$(stamp)

build/scan/ponrx.odb: build/scan/inputs.sha256
	$(call pnr_stage,scan,scan_replace)

# power grid
pdn: build/pdn/ponrx.odb

build/pdn/inputs.sha256: build/scan/ponrx.odb flow/settings.tcl flow/pdn.tcl FORCE
	$(stamp)

build/pdn/ponrx.odb: build/pdn/inputs.sha256
	$(call pnr_stage,pdn,pdn)

# placement and chain stitching
place: build/place/ponrx.odb

build/place/inputs.sha256: build/pdn/ponrx.odb $(FUNC_SDC) flow/settings.tcl flow/place.tcl \
		flow/scan_stitch.tcl flow/clock_domains.tcl flow/tie_share.tcl FORCE
	$(stamp)

build/place/ponrx.odb: build/place/inputs.sha256
	$(call pnr_stage,place,place)
	$(call sdc_match_check,place,place)

# clock trees and repair
cts: build/cts/ponrx.odb

build/cts/inputs.sha256: build/place/ponrx.odb $(FUNC_SDC) sdc/ponrx_shift.sdc flow/settings.tcl flow/wire_rc.tcl \
		flow/clock_root.tcl flow/cts.tcl tools/cts_hook.tcl FORCE
	$(stamp)

build/cts/ponrx.odb: build/cts/inputs.sha256
	$(call pnr_stage,cts,cts)
	$(call sdc_match_check,cts,cts)

# global routing
groute: build/groute/ponrx.odb

build/groute/inputs.sha256: build/cts/ponrx.odb $(FUNC_SDC) sdc/ponrx_shift.sdc flow/settings.tcl flow/wire_rc.tcl \
		flow/global_route.tcl FORCE
	$(stamp)

build/groute/ponrx.odb: build/groute/inputs.sha256
	$(call pnr_stage,groute,global_route)
	$(call sdc_match_check,groute,global_route)

# detailed routing and fill
route: build/route/ponrx.odb

build/route/inputs.sha256: build/groute/ponrx.odb $(FUNC_SDC) sdc/ponrx_shift.sdc flow/settings.tcl flow/wire_rc.tcl \
		flow/route.tcl FORCE
	$(stamp)

build/route/ponrx.odb: build/route/inputs.sha256
	$(call pnr_stage,route,route)
	$(call sdc_match_check,route,route)

# ECO on the routed database
# It mends what extraction still shows as missed, and otherwise passes the
# routed database on unchanged, saying so in its summary.
eco: build/eco/ponrx.odb

build/eco/inputs.sha256: build/route/ponrx.odb $(FUNC_SDC) sdc/ponrx_shift.sdc flow/settings.tcl flow/wire_rc.tcl \
		flow/eco.tcl FORCE
	$(stamp)

# A database passed on unchanged keeps the routed one's date, so it is
# touched to stop make from running the stage again, and its extraction
# after it, which the layout timestamp check wants no older.
build/eco/ponrx.odb: build/eco/inputs.sha256
	$(call pnr_stage,eco,eco)
	$(call sdc_match_check,eco,eco)
	@cat build/eco/reports/summary.txt
	@touch $@
	@touch build/eco/reports/ponrx.spef

# placement report
place-report: build/place/reports/summary.txt

build/place/report.sha256: build/place/ponrx.odb $(FUNC_SDC) flow/settings.tcl flow/report_place.tcl flow/cell_origins.tcl FORCE
	$(stamp)

build/place/reports/summary.txt: build/place/report.sha256
	$(call pnr_stage,place,report_place)
	$(call sdc_match_check,place,report_place)

# floorplan and scan check on the placed DEF
check-floorplan: build/place/ponrx.odb
	$(call check_stage,place,check_floorplan)

# picture of the placed design
placed-image: build/place/ponrx_placed.png

build/place/ponrx_placed.png: build/place/ponrx.odb flow/placed_image.tcl
	$(call image_stage,place,placed_image)

# routed report
route-report: build/route/reports/summary.txt

build/route/report.sha256: build/route/ponrx.odb $(FUNC_SDC) sdc/ponrx_shift.sdc flow/settings.tcl flow/wire_rc.tcl \
		flow/report_route.tcl flow/cell_origins.tcl FORCE
	$(stamp)

build/route/reports/summary.txt: build/route/report.sha256
	$(call pnr_stage,route,report_route)
	$(call sdc_match_check,route,report_route)

# picture of the routed design
routed-image: build/route/ponrx_routed.png

build/route/ponrx_routed.png: build/eco/ponrx.odb flow/routed_image.tcl
	$(call image_stage,route,routed_image)

# GDS
# KLayout merges the final DEF with the kit's cell and SRAM layouts, read
# from the kit in place.
PYTHON_EXE ?= python3

gds: build/gds/ponrx.gds

build/gds/ponrx.gds: build/eco/ponrx.odb flow/gds.py
	@mkdir -p build/gds
	$(PYTHON_EXE) flow/gds.py --def build/eco/ponrx.def --out $@ > build/gds/gds.log 2>&1 \
		|| { tail -20 build/gds/gds.log; exit 1; }

# hand-off views
# Each corner's session writes its Liberty model and SPEF, and the typical
# one also the LEF abstract and the final netlist.
VIEW_CORNERS := slow typical fast

.PHONY: liberty spef lef netlist constraints
liberty spef: $(foreach corner,$(VIEW_CORNERS),build/views/ponrx_$(corner).lib)
lef netlist: build/views/ponrx_typical.lib
constraints: build/views/ponrx_func.sdc build/views/ponrx_shift.sdc
views: liberty constraints

build/views/ponrx_func_model.sdc: $(FUNC_SDC)
	@mkdir -p build/views
	grep -v '^set_driving_cell' $< > $@

build/views/ponrx_%.lib: build/eco/ponrx.odb build/views/ponrx_func_model.sdc flow/settings.tcl flow/wire_rc.tcl flow/views.tcl
	$(call view_stage,$*)

build/views/ponrx_func.sdc build/views/ponrx_shift.sdc: build/views/ponrx_%.sdc: \
		build/views/ponrx_typical.lib sdc/ponrx_%.sdc flow/settings.tcl flow/mode_sdc.tcl
	$(call mode_sdc_stage,$*)

# Release 1.1 sources
# Release 1.0's RTL is frozen. Every RTL or test change of the functional
# ECO is a patch in eco/eco1/, applied in name order to a copy of rtl/,
# tb/, design.json and the lane tests under build/eco1/tree. The copy's
# design description names its own files, so sign-off reads the patched
# sources.
# Only the tests that the patches change or that a target reads from the
# tree are copied and stamped, so that other test changes leave the 1.1
# tree and its synthesis alone. A target that reads another test from the
# tree must add it to ECO1_TESTS, or it finds no file.
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_TESTS   := tests/lane/ponrx_8b10b_model.sv tests/lane/ponrx_sync_meta.sv tests/lane/tb_elastic_buf.sv \
                tests/lane/tb_lane_rx.sv tests/realign/tb_realign.sv
ECO1_SOURCES := design.json $(sort $(wildcard rtl/*.v tb/*.sv)) $(ECO1_TESTS)

.PHONY: eco1-tree
eco1-tree: $(ECO1)/design.json

$(ECO1)/tree.sha256: $(ECO1_PATCHES) $(ECO1_SOURCES) flow/rtl.f FORCE
	$(stamp)

$(ECO1)/design.json: $(ECO1)/tree.sha256
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp --parents $(ECO1_SOURCES) $(ECO1_TREE)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO1_TREE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO1_TREE)/rtl/|' -e 's|"tb/|"$(ECO1_TREE)/tb/|' $(ECO1_TREE)/design.json > $@
	sed -e 's|^rtl/|$(ECO1_TREE)/rtl/|' flow/rtl.f > $(ECO1)/rtl.f

# Release 1.1 ECO
# The layout script works on release 1.0's routed database and writes the
# 1.1 database to build/eco1/eco. GDS and views are made from it with the
# stage scripts of release 1.0.
.PHONY: eco1 eco1-layout eco1-views eco1-checks
eco1: eco1-tree eco1-synth eco1-layout $(ECO1)/gds/ponrx.gds eco1-views

eco1-layout: $(ECO1)/eco/ponrx.odb

$(ECO1)/eco/inputs.sha256: build/eco/ponrx.odb build/eco/ponrx.v $(FUNC_SDC) sdc/ponrx_shift.sdc flow/settings.tcl \
		flow/wire_rc.tcl eco/eco1/find_nets.py eco/eco1/layout.tcl FORCE
	$(stamp)

$(ECO1)/eco/ponrx.odb: $(ECO1)/eco/inputs.sha256
	$(PYTHON_EXE) eco/eco1/find_nets.py --netlist build/eco/ponrx.v --out $(ECO1)/eco/nets.txt \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	$(call eco_stage,$(ECO1),eco/eco1/layout.tcl,$(ECO1)/eco/layout.log)
	$(call sdc_match_check,eco1/eco,layout)
	@cat $(ECO1)/eco/reports/summary.txt

$(ECO1)/gds/ponrx.gds: $(ECO1)/eco/ponrx.odb flow/gds.py
	@mkdir -p $(ECO1)/gds
	$(PYTHON_EXE) flow/gds.py --def $(ECO1)/eco/ponrx.def --out $@ > $(ECO1)/gds/gds.log 2>&1 \
		|| { tail -20 $(ECO1)/gds/gds.log; exit 1; }

eco1-views: $(foreach corner,$(VIEW_CORNERS),$(ECO1)/views/ponrx_$(corner).lib) \
	$(ECO1)/views/ponrx_func.sdc $(ECO1)/views/ponrx_shift.sdc

$(ECO1)/views/ponrx_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(ECO1)/views
	grep -v '^set_driving_cell' $< > $@

$(ECO1)/views/ponrx_%.lib: $(ECO1)/eco/ponrx.odb $(ECO1)/views/ponrx_func_model.sdc flow/settings.tcl flow/wire_rc.tcl flow/views.tcl
	$(call view_stage,$*,$(ECO1))

$(ECO1)/views/ponrx_func.sdc $(ECO1)/views/ponrx_shift.sdc: $(ECO1)/views/ponrx_%.sdc: \
		$(ECO1)/views/ponrx_typical.lib sdc/ponrx_%.sdc flow/settings.tcl flow/mode_sdc.tcl
	$(call mode_sdc_stage,$*,$(ECO1))

# picture of the 1.1 layout, which the README shows as doc/ponrx_routed.png
.PHONY: eco1-image
eco1-image: $(ECO1)/route/ponrx_routed.png

$(ECO1)/route/ponrx_routed.png: $(ECO1)/eco/ponrx.odb flow/routed_image.tcl
	@mkdir -p $(ECO1)/route
	FLOW_BUILD=$(ECO1) $(call image_stage,eco1/route,routed_image)

# The project's own checks on the 1.1 database: clocks, Gray buses, scan
# shift and the four-state reset on its netlist, the timestamp with its
# clock latencies, the run with rx_lock held high (failing on 1.0 and
# passing on 1.1) and realignment, each on the patched sources where it
# simulates RTL. The scan chains are release 1.0's, which the ECO keeps.
ECO1_RTL = $(patsubst rtl/%,$(ECO1_TREE)/rtl/%,$(1))

eco1-checks: $(ECO1)/eco/ponrx.odb
	@failed=""; \
	run() { name=$$1; shift; echo "== 1.1 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run own-checks own-checks ODB=$(ECO1)/eco/ponrx.odb NETLIST=$(ECO1)/eco/ponrx.v CHECK_BUILD=$(ECO1)/checks \
	    SCAN_CHAINS=build/place/scan_chains.txt CLOCK_MODES="$(CLOCK_MODES_1_1)"; \
	run timestamp check-timestamp-layout TIMESTAMP_LAYOUT=$(ECO1)/timestamp_layout \
	    TIMESTAMP_LAYOUT_ODB=$(ECO1)/eco/ponrx.odb TIMESTAMP_LAYOUT_SPEF=$(ECO1)/eco/reports/ponrx.spef \
	    TIMESTAMP_RTL="$(call ECO1_RTL,$(TIMESTAMP_RTL))"; \
	run timestamp-rtl check-timestamp PARSER_BUILD=$(ECO1)/parser TIMESTAMP_RTL="$(call ECO1_RTL,$(TIMESTAMP_RTL))"; \
	run eco1-bench eco1-bench; \
	run realign check-realign LANE_BUILD=$(ECO1)/lane LANE_SYNC="$(call ECO1_RTL,$(LANE_SYNC))" \
	    LANE_FRONT="$(call ECO1_RTL,$(LANE_FRONT))"; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 1.1 checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 1.1 checks"

# Release 1.2 ECO
# The scan_clk balance for the capture mode works on release 1.1's routed
# database and writes the 1.2 database to build/eco2/eco. The RTL, the
# design description and the synthesized netlist stay release 1.1's.
.PHONY: eco2 eco2-layout eco2-views eco2-checks eco2-image
eco2: eco1 eco2-layout $(ECO2)/gds/ponrx.gds eco2-views

eco2-layout: $(ECO2)/eco/ponrx.odb

$(ECO2)/eco/inputs.sha256: $(ECO1)/eco/ponrx.odb $(FUNC_SDC) sdc/ponrx_shift.sdc sdc/ponrx_capture.sdc \
		flow/settings.tcl flow/wire_rc.tcl signoff/scripts/clock_domains.tcl eco/eco2/layout.tcl FORCE
	$(stamp)

$(ECO2)/eco/ponrx.odb: $(ECO2)/eco/inputs.sha256
	$(call eco_stage,$(ECO2),eco/eco2/layout.tcl,$(ECO2)/eco/layout.log)
	$(call sdc_match_check,eco2/eco,layout)
	@cat $(ECO2)/eco/reports/summary.txt

$(ECO2)/gds/ponrx.gds: $(ECO2)/eco/ponrx.odb flow/gds.py
	@mkdir -p $(ECO2)/gds
	$(PYTHON_EXE) flow/gds.py --def $(ECO2)/eco/ponrx.def --out $@ > $(ECO2)/gds/gds.log 2>&1 \
		|| { tail -20 $(ECO2)/gds/gds.log; exit 1; }

eco2-views: $(foreach corner,$(VIEW_CORNERS),$(ECO2)/views/ponrx_$(corner).lib) \
	$(ECO2)/views/ponrx_func.sdc $(ECO2)/views/ponrx_shift.sdc $(ECO2)/views/ponrx_capture.sdc

$(ECO2)/views/ponrx_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(ECO2)/views
	grep -v '^set_driving_cell' $< > $@

$(ECO2)/views/ponrx_%.lib: $(ECO2)/eco/ponrx.odb $(ECO2)/views/ponrx_func_model.sdc flow/settings.tcl flow/wire_rc.tcl flow/views.tcl
	$(call view_stage,$*,$(ECO2))

$(ECO2)/views/ponrx_func.sdc $(ECO2)/views/ponrx_shift.sdc $(ECO2)/views/ponrx_capture.sdc: $(ECO2)/views/ponrx_%.sdc: \
		$(ECO2)/views/ponrx_typical.lib sdc/ponrx_%.sdc flow/settings.tcl flow/mode_sdc.tcl
	$(call mode_sdc_stage,$*,$(ECO2))

# picture of the 1.2 layout, which the README shows as doc/ponrx_routed.png
eco2-image: $(ECO2)/route/ponrx_routed.png

$(ECO2)/route/ponrx_routed.png: $(ECO2)/eco/ponrx.odb flow/routed_image.tcl
	@mkdir -p $(ECO2)/route
	FLOW_BUILD=$(ECO2) $(call image_stage,eco2/route,routed_image)

# The project's own checks on the 1.2 database: clocks in all three modes,
# Gray buses, scan shift and the four-state reset on its routed netlist, and
# the timestamp with its clock latencies. The RTL checks are release 1.1's,
# since the sources are. The test clock balance must fail on the 1.1
# database, which the change was made for.
eco2-checks: $(ECO2)/eco/ponrx.odb
	@failed=""; \
	run() { name=$$1; shift; echo "== 1.2 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run own-checks own-checks ODB=$(ECO2)/eco/ponrx.odb NETLIST=$(ECO2)/eco/ponrx.v CHECK_BUILD=$(ECO2)/checks \
	    SCAN_CHAINS=build/place/scan_chains.txt; \
	run timestamp check-timestamp-layout TIMESTAMP_LAYOUT=$(ECO2)/timestamp_layout \
	    TIMESTAMP_LAYOUT_ODB=$(ECO2)/eco/ponrx.odb TIMESTAMP_LAYOUT_SPEF=$(ECO2)/eco/reports/ponrx.spef \
	    TIMESTAMP_RTL="$(call ECO1_RTL,$(TIMESTAMP_RTL))"; \
	run balance-1.1 check-clocks-balance-negative BALANCE_NEGATIVE_ODB=$(ECO1)/eco/ponrx.odb \
	    CHECK_BUILD=$(ECO2)/checks/balance_1.1; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 1.2 checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 1.2 checks"

# Release 2.1 sources
# Release 2.1 changes the lane's signal-detect rule. Its RTL and test
# changes are patches in eco/eco3/, applied in name order to a copy of
# release 1.1's patched tree under build/eco3/tree, so that the 1.1 tree and
# everything built from it stay as they are.
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-tree
eco3-tree: $(ECO3)/design.json

$(ECO3)/tree.sha256: $(ECO1)/tree.sha256 $(ECO3_PATCHES) flow/rtl.f FORCE
	$(stamp)

$(ECO3)/design.json: $(ECO3)/tree.sha256 $(ECO1)/design.json
	rm -rf $(ECO3_TREE)
	mkdir -p $(ECO3_TREE)
	cd $(ECO1_TREE) && cp --parents $(ECO1_SOURCES) $(abspath $(ECO3_TREE))/
	@for patch in $(ECO3_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO3_TREE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO3_TREE)/rtl/|' -e 's|"tb/|"$(ECO3_TREE)/tb/|' $(ECO3_TREE)/design.json > $@
	sed -e 's|^rtl/|$(ECO3_TREE)/rtl/|' flow/rtl.f > $(ECO3)/rtl.f

ECO3_RTL = $(patsubst rtl/%,$(ECO3_TREE)/rtl/%,$(1))

# Release 3.0 sources
# Release 3.0 adds clock gates to the 2.1 sources. Its RTL change is
# flow/r3/rtl.patch, applied to a copy of the 2.1 tree under build/r3/tree.
# The testbench is the 2.1 tree's, unchanged.
R3_PATCH := flow/r3/rtl.patch

.PHONY: r3-tree
r3-tree: $(R3)/design.json

$(R3)/tree.sha256: $(ECO3)/tree.sha256 $(R3_PATCH) flow/rtl.f FORCE
	$(stamp)

$(R3)/design.json: $(R3)/tree.sha256 $(ECO3)/design.json
	rm -rf $(R3_TREE)
	mkdir -p $(R3_TREE)
	cp -r $(ECO3_TREE)/. $(R3_TREE)/
	patch -d $(R3_TREE) -p1 --no-backup-if-mismatch --quiet < $(R3_PATCH)
	sed -e 's|"rtl/|"$(R3_TREE)/rtl/|' -e 's|"tb/|"$(R3_TREE)/tb/|' $(R3_TREE)/design.json > $@
	sed -e 's|^rtl/|$(R3_TREE)/rtl/|' flow/rtl.f > $(R3)/rtl.f

R3_RTL = $(patsubst rtl/%,$(R3_TREE)/rtl/%,$(1))

# Release 3.0 function check
# Release 3.0 changes the RTL only to cut power, so its ports must show what
# release 2.1 shows in every cycle. The RTL of both trees runs the sign-off
# bench and 2.1's extra benches with a port trace bound in, and every run
# must give equal traces.
R3_COMPARE_REFERENCE ?= $(ECO3_TREE)
R3_COMPARE_CANDIDATE ?= $(R3_TREE)
R3_COMPARE_BUILD     ?= $(R3)/compare
R3_COMPARE            = $(PYTHON_EXE) tests/r3/compare_outputs.py --extra-bench signoff/ponrx_eco3.toml \
                        --verilator "$(BENCH_VERILATOR)" --cells "$(BENCH_CELLS)" --jobs 4

.PHONY: r3-compare r3-compare-negative
r3-compare: $(ECO3)/design.json $(R3)/design.json
	$(R3_COMPARE) $(R3_COMPARE_REFERENCE) $(R3_COMPARE_CANDIDATE) $(R3_COMPARE_BUILD)

# The compare must fail with a trace difference, not a build error, on a
# copy of the candidate whose header word gate opens a cycle late.
R3_COMPARE_NEGATIVE := $(R3_COMPARE_BUILD)/negative

r3-compare-negative: $(ECO3)/design.json $(R3)/design.json
	rm -rf $(R3_COMPARE_NEGATIVE)
	mkdir -p $(R3_COMPARE_NEGATIVE)
	cp -r $(R3_COMPARE_CANDIDATE) $(R3_COMPARE_NEGATIVE)/tree
	patch -d $(R3_COMPARE_NEGATIVE)/tree -p1 --no-backup-if-mismatch < tests/r3/late_gate.patch
	@$(R3_COMPARE) $(R3_COMPARE_REFERENCE) $(R3_COMPARE_NEGATIVE)/tree $(R3_COMPARE_NEGATIVE) \
	    > $(R3_COMPARE_NEGATIVE)/compare.log 2>&1; \
	    status=$$?; cat $(R3_COMPARE_NEGATIVE)/compare.log; \
	    if [ $$status -ne 0 ] && grep -q '^CHECK FAIL .* runs failed' $(R3_COMPARE_NEGATIVE)/compare.log \
	        && grep -q '^FAIL .*traces differ' $(R3_COMPARE_NEGATIVE)/compare.log \
	        && ! grep -q '^FAIL build' $(R3_COMPARE_NEGATIVE)/compare.log; then \
	        echo "CHECK PASS r3-compare-negative: the compare fails on the late header gate with a trace difference"; \
	    else echo "CHECK FAIL r3-compare-negative: the compare did not fail on a trace difference"; exit 1; fi

# Power by class and unit from a sign-off run's power report and activity,
# on the routed netlist it read (run r3-1 took release 2.1's).
POWER_RUN     ?= build/signoff-eco3
POWER_NETLIST ?= $(ECO3)/eco/ponrx.v

.PHONY: power-breakdown
power-breakdown:
	python3 flow/r3/power_breakdown.py --netlist $(POWER_NETLIST) --power $(POWER_RUN)/power/instances.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl

# Release 3.0 layout
# A new place and route of the 3.0 netlist in build/r3, stage by stage as in
# release 2.0, with 2.0's outline, pins, macros, power grid, spare grid and
# balanced chains with lockup latches. The stages run 2.0's scripts, which
# read flow/r3/settings.tcl on top of 2.0's own. Placement then puts every
# clock gate at its registers, and the ECO stage is 3.0's, which fails on
# any slew, capacitance or fanout miss that it leaves. The tree stage keeps
# its database only when the capture stop check passes at every corner and
# every new clock gate drives at most four flops or one buffer. The gate
# rule tells 2.1's gates by release 2.1's netlist in build/eco3/synth. The
# power estimates at placement and after the tree are reports of their own
# (make r3-power), since they read the activity of a sign-off run.
R3_NETLIST ?= $(R3)/synth/ponrx.v
R3_SETTINGS := flow/r3/settings.tcl
# The pins are placed from release 1.0's floorplan DEF, written beside this
# database.
R3_PIN_SOURCE ?= build/floorplan/ponrx.odb
R3_STAGE_INPUTS := flow/settings.tcl flow/r2/settings.tcl $(R3_SETTINGS) flow/r2/load.tcl flow/wire_rc.tcl \
	$(FUNC_SDC) sdc/ponrx_shift.sdc sdc/ponrx_capture.sdc
R3_CAPTURE_CORNERS := slow typical fast
R3_CAPTURE_INPUTS := flow/r2/capture_check.tcl flow/r2/capture_timing.tcl
R3_POWER_INPUTS := flow/r2/settings.tcl $(R3_SETTINGS) flow/r3/power.tcl flow/r3/gates.tcl

.PHONY: r3 r3-floorplan r3-scan r3-pdn r3-place r3-place-report r3-check-floorplan r3-check-floorplan-negative \
	r3-cts r3-cts-gray r3-gate-check-negative r3-groute r3-route r3-eco r3-eco-negative r3-route-report \
	r3-gds r3-views r3-image
r3: r3-place-report r3-check-floorplan r3-check-floorplan-negative r3-cts r3-cts-gray r3-gate-check-negative \
	r3-eco r3-eco-negative r3-route-report r3-gds r3-views r3-image

r3-floorplan: $(R3)/floorplan/ponrx.odb

$(R3)/floorplan/inputs.sha256: $(R3_NETLIST) $(R3_PIN_SOURCE) flow/settings.tcl flow/floorplan.tcl \
		flow/r2/settings.tcl $(R3_SETTINGS) flow/r2/pins.tcl FORCE
	$(stamp)

$(R3)/floorplan/ponrx.odb: $(R3)/floorplan/inputs.sha256
	$(call r3_stage,floorplan,flow/floorplan.tcl,floorplan)
	$(call r3_stage,floorplan,flow/r2/pins.tcl,pins)

r3-scan: $(R3)/scan/ponrx.odb

$(R3)/scan/inputs.sha256: $(R3)/floorplan/ponrx.odb flow/settings.tcl flow/scan_replace.tcl FORCE
	$(stamp)

$(R3)/scan/ponrx.odb: $(R3)/scan/inputs.sha256
	$(call r3_stage,scan,flow/scan_replace.tcl,scan_replace)

r3-pdn: $(R3)/pdn/ponrx.odb

$(R3)/pdn/inputs.sha256: $(R3)/scan/ponrx.odb flow/settings.tcl flow/pdn.tcl FORCE
	$(stamp)

$(R3)/pdn/ponrx.odb: $(R3)/pdn/inputs.sha256
	$(call r3_stage,pdn,flow/pdn.tcl,pdn)

# Release 3.0 placement
# Release 2.0's placement with spares and balanced chains, in which no Gray
# pointer flop starts or ends a segment, and every clock gate then moved to
# the centre of its registers.
r3-place: $(R3)/place/ponrx.odb

$(R3)/place/inputs.sha256: $(R3)/pdn/ponrx.odb $(FUNC_SDC) flow/settings.tcl flow/r2/settings.tcl $(R3_SETTINGS) \
		flow/r2/place.tcl flow/r2/spares.tcl flow/r2/scan_stitch.tcl flow/clock_domains.tcl flow/tie_share.tcl \
		flow/r3/place.tcl flow/r3/gates.tcl FORCE
	$(stamp)

$(R3)/place/ponrx.odb: $(R3)/place/inputs.sha256
	$(call r3_stage,place,flow/r3/place.tcl,place)
	$(call sdc_match_check,$(R3:build/%=%)/place,place)
	@grep '^gates:' $(R3)/place/place.log

r3-place-report: $(R3)/place/reports/summary.txt

$(R3)/place/report.sha256: $(R3)/place/ponrx.odb $(FUNC_SDC) flow/settings.tcl flow/report_place.tcl flow/cell_origins.tcl FORCE
	$(stamp)

$(R3)/place/reports/summary.txt: $(R3)/place/report.sha256
	$(call r3_stage,place,flow/report_place.tcl,report_place)
	$(call sdc_match_check,$(R3:build/%=%)/place,report_place)

# Power estimates at the typical corner on the placed database with ideal
# clocks and on the tree's with its clocks propagated, with the workload's
# activity from release 2.1's sign-off run (POWER_ACTIVITY). They serve to
# judge a change before routing; sign-off's figure is the one that counts.
POWER_ACTIVITY ?= build/signoff-eco3/activity/activity.tcl

.PHONY: r3-power
r3-power: $(R3)/place/ponrx.odb $(R3)/cts/ponrx.odb $(R3_POWER_INPUTS) $(POWER_ACTIVITY)
	$(call r3_power,place,POWER_ACTIVITY=$(POWER_ACTIVITY))
	$(call r3_power,cts,POWER_TREE=1 POWER_ACTIVITY=$(POWER_ACTIVITY))

# floorplan, chain and spare check on the placed DEF, with 3.0's chain ends
r3-check-floorplan: $(R3)/place/ponrx.odb
	$(call r3_check_stage,place,flow/check_floorplan.tcl,LAYOUT_RELEASE=2.0)
	@hash=$$(sha256sum $(R3)/place/ponrx.odb | cut -c1-16); \
	    tail -n 1 $(R3)/place/READY 2>/dev/null | grep -q " $$hash$$" \
	    || echo "$$(date -u +%FT%TZ) $$hash" >> $(R3)/place/READY

# 3.0's chain end rule must refuse release 2.0's placed DEF, whose chain 3
# ends on lane 3's Gray pointer bit 4. The DEF is written beside the
# database that the prerequisite names.
R3_CHAIN_NEGATIVE_SOURCE ?= $(R2)/place/ponrx.odb

r3-check-floorplan-negative: $(R3_CHAIN_NEGATIVE_SOURCE)
	@mkdir -p $(R3)/place/negative
	@if $(call r3_script,$(R3)/place/negative/check_floorplan_r2.log,flow/check_floorplan.tcl,\
	    LAYOUT_RELEASE=2.0 CHECK_DEF=$(R2)/place/ponrx.def); then \
	    echo "CHECK FAIL the 3.0 chain rules passed release 2.0's placed DEF"; exit 1; fi
	@grep -E '^MISS segment ends .*wr_gray' $(R3)/place/negative/check_floorplan_r2.log \
	    || { grep '^MISS' $(R3)/place/negative/check_floorplan_r2.log; \
	         echo "CHECK FAIL the 3.0 chain rules failed release 2.0's placed DEF, but not on a Gray pointer end"; exit 1; }
	@echo "CHECK PASS floorplan check negative run: 3.0's chain ends refuse release 2.0's placed DEF"

# Sign-off's early run on the placed DEF, with release 3.0's configuration
.PHONY: r3-early
r3-early: $(R3)/place/ponrx.odb $(R3)/design.json
	signoff run signoff/ponrx_r3.toml --early $(R3)/place/ponrx.def --out build/signoff-r3-early

# Release 3.0 trees, routing and views
# As release 2.0's, with 3.0's settings. After the capture stop check the
# gate check runs at slow and typical.
r3-cts: $(R3)/cts/ponrx.odb

$(R3)/cts/inputs.sha256: $(R3)/place/ponrx.odb $(R3_STAGE_INPUTS) $(R3_CAPTURE_INPUTS) $(ECO3)/synth/ponrx.v \
		flow/r3/gates.tcl flow/clock_root.tcl flow/r2/cts.tcl tools/cts_hook.tcl flow/r3/gate_check.tcl FORCE
	$(stamp)

$(R3)/cts/ponrx.odb: $(R3)/cts/inputs.sha256
	$(call r3_stage,cts,flow/r2/cts.tcl,cts)
	$(call sdc_match_check,$(R3:build/%=%)/cts,cts)
	@grep -E '^(branch|tree:|setup|hold)' $(R3)/cts/reports/summary.txt
	$(call r3_capture_check,cts,$(R3_CAPTURE_CORNERS),CAPTURE_LAYOUT=$(R3)/cts/ponrx.odb,\
		$(R3)/cts/ponrx.odb $(R3)/cts/ponrx.def $(R3)/cts/ponrx.v)
	$(call r3_gate_check,cts,GATE_LAYOUT=$(R3)/cts/ponrx.odb,$(R3)/cts/ponrx.odb $(R3)/cts/ponrx.def $(R3)/cts/ponrx.v)

# Gray pointer arrival and skew on the tree's estimates, as a report ahead
# of routing
r3-cts-gray: $(R3)/cts/ponrx.odb
	$(MAKE) --no-print-directory check-gray ODB=$(R3)/cts/ponrx.odb DEF= CHECK_BUILD=$(R3)/cts/checks

# The gate check must refuse the placed database, on which every gate still
# drives its registers directly. Every gate is taken as new there, so that
# the run fails with release 2.1's netlist too, which has no new gate.
r3-gate-check-negative: $(R3)/place/ponrx.odb
	@mkdir -p $(R3)/place/negative
	@if $(call r3_script,$(R3)/place/negative/gate_check.log,flow/r3/gate_check.tcl,\
	    GATE_CORNER=slow GATE_LAYOUT=$(R3)/place/ponrx.odb GATE_REPORT=$(R3)/place/negative/gates.txt GATE_REFERENCE=none); then \
	    echo "CHECK FAIL the gate check passed the placed database"; exit 1; fi
	@grep -q '^MISS new gate ' $(R3)/place/negative/gate_check.log \
	    || { tail -5 $(R3)/place/negative/gate_check.log; echo "CHECK FAIL the gate check failed, but on no gate"; exit 1; }
	@echo "CHECK PASS gate check negative run: it refuses the placed database," \
	    "$$(grep -c '^MISS new gate ' $(R3)/place/negative/gate_check.log) gates over the rule"

r3-groute: $(R3)/groute/ponrx.odb

$(R3)/groute/inputs.sha256: $(R3)/cts/ponrx.odb $(R3_STAGE_INPUTS) flow/r2/global_route.tcl FORCE
	$(stamp)

$(R3)/groute/ponrx.odb: $(R3)/groute/inputs.sha256
	$(call r3_stage,groute,flow/r2/global_route.tcl,global_route)
	$(call sdc_match_check,$(R3:build/%=%)/groute,global_route)

r3-route: $(R3)/route/ponrx.odb

$(R3)/route/inputs.sha256: $(R3)/groute/ponrx.odb $(R3_STAGE_INPUTS) flow/r2/route.tcl FORCE
	$(stamp)

$(R3)/route/ponrx.odb: $(R3)/route/inputs.sha256
	$(call r3_stage,route,flow/r2/route.tcl,route)
	$(call sdc_match_check,$(R3:build/%=%)/route,route)

# The ECO stage passes an unchanged database on with the routed one's date,
# so both are touched, as in release 1.0.
r3-eco: $(R3)/eco/ponrx.odb

$(R3)/eco/inputs.sha256: $(R3)/route/ponrx.odb $(R3_STAGE_INPUTS) $(R3_CAPTURE_INPUTS) flow/r3/eco.tcl FORCE
	$(stamp)

$(R3)/eco/ponrx.odb: $(R3)/eco/inputs.sha256
	$(call r3_stage,eco,flow/r3/eco.tcl,eco)
	$(call sdc_match_check,$(R3:build/%=%)/eco,eco)
	@cat $(R3)/eco/reports/summary.txt
	@touch $@
	@touch $(R3)/eco/reports/ponrx.spef
	$(call r3_capture_check,eco,$(R3_CAPTURE_CORNERS),\
		CAPTURE_LAYOUT=$(R3)/eco/ponrx.odb CAPTURE_SPEF=$(R3)/eco/reports/ponrx.spef,\
		$(R3)/eco/ponrx.odb $(R3)/eco/ponrx.def $(R3)/eco/ponrx.v)

# The ECO stage must fail on a miss that it cannot mend. A copy of the
# functional SDC limits the transition at m_axis_tdata[0] to 1 ps, and the
# stage runs on the routed database in a folder of its own.
R3_ECO_NEGATIVE := $(R3)/eco-negative

r3-eco-negative: $(R3)/route/ponrx.odb
	@rm -rf $(R3_ECO_NEGATIVE)
	@mkdir -p $(R3_ECO_NEGATIVE)
	@ln -s $(abspath $(R3)/route) $(R3_ECO_NEGATIVE)/route
	@{ cat $(FUNC_SDC); echo 'set_max_transition 0.001 [get_ports {m_axis_tdata[0]}]'; } > $(R3_ECO_NEGATIVE)/planted.sdc
	@if $(call r3_script,$(R3_ECO_NEGATIVE)/eco.log,flow/r3/eco.tcl,\
	    FLOW_BUILD=$(R3_ECO_NEGATIVE) FUNC_SDC=$(R3_ECO_NEGATIVE)/planted.sdc); then \
	    echo "CHECK FAIL the ECO stage passed with a 1 ps transition limit on m_axis_tdata[0]"; exit 1; fi
	@grep -E '^(before|after) ' $(R3_ECO_NEGATIVE)/eco/reports/summary.txt
	@grep -q '^after miss slew m_axis_tdata\[0\] ' $(R3_ECO_NEGATIVE)/eco/reports/summary.txt \
	    && grep -q 'eco: limit misses remain' $(R3_ECO_NEGATIVE)/eco.log \
	    || { tail -5 $(R3_ECO_NEGATIVE)/eco.log; echo "CHECK FAIL the ECO stage failed, but not on the planted slew miss"; exit 1; }
	@echo "CHECK PASS ECO negative run: the stage fails on the planted slew miss at m_axis_tdata[0]"

r3-route-report: $(R3)/route/reports/summary.txt

$(R3)/route/report.sha256: $(R3)/route/ponrx.odb $(R3_STAGE_INPUTS) flow/r2/report_route.tcl flow/cell_origins.tcl FORCE
	$(stamp)

$(R3)/route/reports/summary.txt: $(R3)/route/report.sha256
	$(call r3_stage,route,flow/r2/report_route.tcl,report_route)
	$(call sdc_match_check,$(R3:build/%=%)/route,report_route)

r3-gds: $(R3)/gds/ponrx.gds

$(R3)/gds/ponrx.gds: $(R3)/eco/ponrx.odb flow/gds.py
	@mkdir -p $(R3)/gds
	$(PYTHON_EXE) flow/gds.py --def $(R3)/eco/ponrx.def --out $@ > $(R3)/gds/gds.log 2>&1 \
		|| { tail -20 $(R3)/gds/gds.log; exit 1; }

r3-views: $(foreach corner,$(VIEW_CORNERS),$(R3)/views/ponrx_$(corner).lib) \
	$(R3)/views/ponrx_func.sdc $(R3)/views/ponrx_shift.sdc $(R3)/views/ponrx_capture.sdc

$(R3)/views/ponrx_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(R3)/views
	grep -v '^set_driving_cell' $< > $@

$(R3)/views/ponrx_%.lib: $(R3)/eco/ponrx.odb $(R3)/views/ponrx_func_model.sdc flow/settings.tcl flow/wire_rc.tcl flow/views.tcl
	$(call view_stage,$*,$(R3))

$(R3)/views/ponrx_func.sdc $(R3)/views/ponrx_shift.sdc $(R3)/views/ponrx_capture.sdc: $(R3)/views/ponrx_%.sdc: \
		$(R3)/views/ponrx_typical.lib sdc/ponrx_%.sdc flow/settings.tcl flow/mode_sdc.tcl
	$(call mode_sdc_stage,$*,$(R3))

r3-image: $(R3)/route/ponrx_routed.png

$(R3)/route/ponrx_routed.png: $(R3)/eco/ponrx.odb flow/routed_image.tcl
	@mkdir -p $(R3)/route
	FLOW_BUILD=$(R3) $(call image_stage,$(R3:build/%=%)/route,routed_image)


# Release 3.0 checks
# Every check of 2.1 on the 3.0 database, with 3.0's own chains and test
# clock balance windows and the 3.0 RTL where a check simulates RTL, and
# the checks that stand in for sign-off's bench, gatesim and mutants on 3.0
# (signoff/pending): the port traces against 2.1, the bench in four states
# on the RTL and the routed netlist, the gate mutants and the close bench. The
# clock and Gray checks run through 3.0's own loader, once on the kit's cell
# Liberty and once on the flow's copy that the flow and sign-off's timing
# read. Both runs must pass, so the larger figure is held to each limit,
# and the figures are then listed side by side. The clock check also reads
# every clock gate output in every mode and at every corner and holds it
# at the typical corner to the 150 ps that sign-off holds the registers'
# clock pins to there, and it reads each lane's slot clock lag. The windows file is generated from the
# routed database by make r3-balance-windows and committed.
R3_CHECK_BUILD     ?= $(R3)/checks
R3_ECO             ?= $(R3)/eco
R3_VIEWS           ?= $(R3)/views
R3_SCAN_CHAINS     ?= $(R3)/place/scan_chains.txt
R3_BALANCE_WINDOWS ?= signoff/scripts/balance_windows_r3.txt
R3_GATE_SLEW_LIMIT := 0.150
R3_GATE_SLEW_CORNERS := typical
R3_FLOW_LIBERTY    := $(R3_CHECK_BUILD)/flow_liberty
R3_CHECK_NEGATIVE  := $(R3_CHECK_BUILD)/negative
R3_LAYOUT          := ODB=$(R3_ECO)/ponrx.odb DEF= NETLIST=$(R3_ECO)/ponrx.v CHECK_BUILD=$(R3_CHECK_BUILD) \
                      SCAN_CHAINS=$(R3_SCAN_CHAINS) BALANCE_WINDOWS=$(R3_BALANCE_WINDOWS)
# $(1) kit or flow
R3_LIBERTY          = CHECK_LOADER=load_layout_r3.tcl CHECK_LIBERTY=$(1) \
                      CLOCK_GATE_SLEW_LIMIT=$(R3_GATE_SLEW_LIMIT) CLOCK_GATE_SLEW_CORNERS=$(R3_GATE_SLEW_CORNERS) \
                      CLOCK_SLOT_LAG=1

.PHONY: r3-balance-windows r3-checks r3-check-floorplan-routed r3-liberty-figures r3-negative r3-negative-additions \
	r3-balance-negative

r3-balance-windows: $(R3_ECO)/ponrx.odb
	$(MAKE) --no-print-directory balance-windows ODB=$(R3_ECO)/ponrx.odb DEF= CHECK_BUILD=$(R3_CHECK_BUILD) \
	    BALANCE_WINDOWS_OUT=$(R3_BALANCE_WINDOWS)

# The timestamp bench's elastic buffer takes 3.0's test enable, which a copy
# of the bench ties low, and the gate model of the lane bench.
R3_TIMESTAMP_TB  := $(R3_CHECK_BUILD)/timestamp/timestamp_tb.sv
R3_TIMESTAMP_RTL  = $(call R3_RTL,$(TIMESTAMP_RTL)) $(R3_LANE_GATE)

$(R3_TIMESTAMP_TB): tests/timestamp/timestamp_tb.sv
	@mkdir -p $(@D)
	sed 's/^\( *\)) u_elastic_buf ($$/&\n\1    .test_enable (1'"'"'b0),/' $< > $@
	grep -q "test_enable (1'b0)" $@

# floorplan, chain and spare check on the routed DEF, on which no spare is
# in use
r3-check-floorplan-routed:
	@mkdir -p $(R3_CHECK_BUILD)
	@$(call r3_script,$(R3_CHECK_BUILD)/check_floorplan.log,flow/check_floorplan.tcl,\
	    LAYOUT_RELEASE=2.0 CHECK_DEF=$(R3_ECO)/ponrx.def CHECK_ROUTED=1); status=$$?; \
	grep -E '^(ok|MISS|    ) |^core |^floorplan check|^Error' $(R3_CHECK_BUILD)/check_floorplan.log; exit $$status

r3-liberty-figures:
	@mkdir -p $(R3_CHECK_BUILD)
	@tclsh signoff/scripts/liberty_figures.tcl $(R3_CHECK_BUILD) $(R3_FLOW_LIBERTY) > $(R3_CHECK_BUILD)/liberty_figures.txt; \
	    status=$$?; cat $(R3_CHECK_BUILD)/liberty_figures.txt; exit $$status

# The helpers run from here have no prerequisites of their own, and r3-lane
# is told that the tree it wants is made, so that only this target's
# prerequisites can start a stage.
r3-checks: $(R3_ECO)/ponrx.odb $(R3)/design.json $(R3_VIEWS)/ponrx_typical.lib $(R3_TIMESTAMP_TB)
	@failed=""; \
	run() { name=$$1; shift; echo "== 3.0 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run own-checks own-checks $(R3_LAYOUT) $(call R3_LIBERTY,kit); \
	run clocks-flow-liberty check-clocks $(R3_LAYOUT) CHECK_BUILD=$(R3_FLOW_LIBERTY) $(call R3_LIBERTY,flow); \
	run gray-flow-liberty check-gray $(R3_LAYOUT) CHECK_BUILD=$(R3_FLOW_LIBERTY) $(call R3_LIBERTY,flow); \
	run liberty-figures r3-liberty-figures; \
	run scan-skew check-scan-skew $(R3_LAYOUT); \
	run floorplan r3-check-floorplan-routed; \
	run timestamp check-timestamp-layout TIMESTAMP_LAYOUT=$(R3)/timestamp_layout \
	    TIMESTAMP_LAYOUT_ODB=$(R3_ECO)/ponrx.odb TIMESTAMP_LAYOUT_SPEF=$(R3_ECO)/reports/ponrx.spef \
	    TIMESTAMP_TB=$(R3_TIMESTAMP_TB) TIMESTAMP_RTL="$(R3_TIMESTAMP_RTL)"; \
	run timestamp-rtl check-timestamp PARSER_BUILD=$(R3)/parser \
	    TIMESTAMP_TB=$(R3_TIMESTAMP_TB) TIMESTAMP_RTL="$(R3_TIMESTAMP_RTL)"; \
	run realign -o $(R3)/design.json r3-lane R3_LANE_BUILD=$(R3_CHECK_BUILD)/lane; \
	run lef check-lef HANDOFF_VIEWS=$(R3_VIEWS); \
	run trial-top trial-top TRIAL_VIEWS=$(R3_VIEWS) TRIAL_TOP=$(R3_CHECK_BUILD)/trial_top \
	    TRIAL_DIR=$(R3_CHECK_BUILD)/trial_top; \
	run compare r3-compare; \
	run bench r3-bench; \
	run bench-netlist r3-bench-netlist; \
	run gate-mutants r3-gate-mutants; \
	run close-bench r3-close-bench; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 3.0 checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 3.0 checks"

# The 3.0 windows must reject the 2.1 database where it lies outside them.
# Where it lies inside, the 3.0 database with lane 2's clock mux made 1.5 ns
# slow must be rejected instead.
R3_BALANCE_NEGATIVE_ODB ?= $(ECO3)/eco/ponrx.odb

r3-balance-negative: $(R3_CHECK_NEGATIVE)/slow_lane2_mux.sdc
	@log=$(R3_CHECK_NEGATIVE)/balance_2.1.log; \
	$(MAKE) --no-print-directory check-clocks CLOCK_MODES=capture:$(CAPTURE_SDC) "CHECK_CORNERS=slow fast" \
	    ODB=$(R3_BALANCE_NEGATIVE_ODB) DEF= BALANCE_WINDOWS=$(R3_BALANCE_WINDOWS) CHECK_BUILD=$(R3_CHECK_NEGATIVE)/balance_2.1 \
	    > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL scan_clk balance of' $$log; then \
	    echo "caught balance_2.1: $$(grep -m 1 '^CHECK FAIL scan_clk balance of' $$log)"; exit 0; \
	fi; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^CHECK PASS' $$log)" -ne 2 ]; then \
	    echo "CHECK FAIL the 2.1 database against the 3.0 windows ended without a verdict, see $$log"; exit 1; \
	fi; \
	echo "note: the 2.1 database lies inside the 3.0 windows, so the 3.0 database with lane 2's mux 1.5 ns slow stands in"; \
	log=$(R3_CHECK_NEGATIVE)/balance_mux.log; \
	$(MAKE) --no-print-directory check-clocks CLOCK_MODES=capture:$(R3_CHECK_NEGATIVE)/slow_lane2_mux.sdc "CHECK_CORNERS=slow fast" \
	    $(R3_LAYOUT) CHECK_BUILD=$(R3_CHECK_NEGATIVE)/balance_mux > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL scan_clk balance of lane2' $$log; then \
	    echo "caught balance_mux: $$(grep -m 1 '^CHECK FAIL scan_clk balance of lane2' $$log)"; \
	else echo "CHECK FAIL the 3.0 windows did not catch lane 2's slow mux, see $$log"; exit 1; fi

# What 3.0 adds, each on a bad input: one new clock gate with 30 fF more on
# its output at the typical corner, where every gate is inside the limit,
# the loader with no Liberty named and with a loader file that is missing,
# and the side-by-side list given the kit's runs on both sides or a flow
# run short of one figure. The list reads the runs of make r3-checks.
R3_NEGATIVE_GATE := u_queue_mgr.g_port[0].u_ingress.u_start_gate.u_gate

$(R3_CHECK_NEGATIVE)/gate_load.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@{ cat $(FUNC_SDC); echo "set_load 0.03 [get_nets -of_objects [get_pins {$(R3_NEGATIVE_GATE)/GCLK}]]"; } > $@

r3-negative-additions: $(R3_CHECK_NEGATIVE)/gate_load.sdc
	@test -r $(R3_CHECK_BUILD)/clocks/func_slow.log -a -r $(R3_FLOW_LIBERTY)/clocks/func_slow.log \
	    || { echo "CHECK FAIL no clock runs in $(R3_CHECK_BUILD) and $(R3_FLOW_LIBERTY), run make r3-checks first"; exit 1; }
	@rm -rf $(R3_CHECK_NEGATIVE)/flow_short
	@mkdir -p $(R3_CHECK_NEGATIVE)/flow_short/clocks $(R3_CHECK_NEGATIVE)/flow_short/gray
	@cp $(R3_FLOW_LIBERTY)/clocks/*.log $(R3_CHECK_NEGATIVE)/flow_short/clocks/
	@cp $(R3_FLOW_LIBERTY)/gray/*.log $(R3_CHECK_NEGATIVE)/flow_short/gray/
	@sed -i '/^FIGURE clock_gate_slew_ns_core_clk_func_slow /d' $(R3_CHECK_NEGATIVE)/flow_short/clocks/func_slow.log
	@failed=""; $(NEGATIVE_CAUGHT); \
	caught gate_slew "core_clk clock gate output slew at typical" $(MAKE) --no-print-directory check-clocks \
	    CLOCK_MODES=func:$(R3_CHECK_NEGATIVE)/gate_load.sdc CHECK_CORNERS=typical $(R3_LAYOUT) \
	    CHECK_BUILD=$(R3_CHECK_NEGATIVE)/gate_slew $(call R3_LIBERTY,kit); \
	grep -qF 'over: $(R3_NEGATIVE_GATE)/GCLK' $(R3_CHECK_NEGATIVE)/gate_slew/clocks/func_typical.log \
	    || { echo "CHECK FAIL gate_slew failed, but not on $(R3_NEGATIVE_GATE)"; failed="$$failed gate_slew_gate"; }; \
	caught liberty_missing "CHECK_LIBERTY must be kit or flow" $(MAKE) --no-print-directory check-gray CHECK_CORNERS=slow \
	    $(R3_LAYOUT) CHECK_BUILD=$(R3_CHECK_NEGATIVE)/liberty_missing CHECK_LOADER=load_layout_r3.tcl CHECK_LIBERTY=; \
	caught loader_missing "cannot read the loader" $(MAKE) --no-print-directory check-gray CHECK_CORNERS=slow \
	    $(R3_LAYOUT) CHECK_BUILD=$(R3_CHECK_NEGATIVE)/loader_missing CHECK_LOADER=load_layout_missing.tcl; \
	caught figures_same_side "names no flow Liberty" tclsh signoff/scripts/liberty_figures.tcl \
	    $(R3_CHECK_BUILD) $(R3_CHECK_BUILD); \
	caught figures_short "other figures" tclsh signoff/scripts/liberty_figures.tcl \
	    $(R3_CHECK_BUILD) $(R3_CHECK_NEGATIVE)/flow_short; \
	test -z "$$failed"

# Every own check on a bad input with the 3.0 files, as for 2.0, the checks
# that 3.0 adds, the balance negative and the hand-off views' negative runs
r3-negative: $(R3_ECO)/ponrx.odb $(R3_VIEWS)/ponrx_typical.lib
	@failed=""; \
	run() { name=$$1; shift; echo "== 3.0 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run own-checks-negative own-checks-negative $(R3_LAYOUT) $(call R3_LIBERTY,kit); \
	run windows check-clocks-windows-negative $(R3_LAYOUT); \
	run scan-skew check-scan-skew-negative $(R3_LAYOUT); \
	run scan-lockup check-scan-lockup CHECK_BUILD=$(R3_CHECK_BUILD); \
	run additions r3-negative-additions $(R3_LAYOUT); \
	run balance-negative r3-balance-negative; \
	run lef-negative check-lef-negative HANDOFF_VIEWS=$(R3_VIEWS) LEF_NEGATIVE=$(R3_CHECK_BUILD)/lef_negative; \
	run trial-top-negative trial-top-negative TRIAL_VIEWS=$(R3_VIEWS) HANDOFF_VIEWS=$(R3_VIEWS) \
	    LEF_NEGATIVE=$(R3_CHECK_BUILD)/lef_negative TRIAL_TOP_NEGATIVE=$(R3_CHECK_BUILD)/trial_top_negative; \
	run compare-negative r3-compare-negative; \
	run gate-mutants-negative r3-gate-mutants-negative; \
	run close-bench-negative r3-close-bench-negative; \
	run eco-negative r3-eco-negative; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 3.0 negative checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 3.0 negative checks"



# Release 4.0 layout
# Release 3.0's netlist placed and routed again in the next chip's smaller
# slot, in build/r4. The stages run 2.0's and 3.0's scripts with
# flow/r4/settings.tcl read last: the outline and bands, release 3.0's pins
# moved group by group onto the new edges, the density, tie sharing and the
# spare grid of the new outline. Every mode's constraints get 4.0's clock
# transition limit appended.
R4_NETLIST    ?= $(R3)/synth/ponrx.v
R4_SETTINGS   := flow/r4/settings.tcl
R4_FUNC_SDC   := $(R4)/sdc/ponrx_func.sdc
R4_SDC        := $(R4_FUNC_SDC) $(R4)/sdc/ponrx_shift.sdc $(R4)/sdc/ponrx_capture.sdc
R4_CLOCK_SDC  := sdc/ponrx_r4_clock_transition.sdc
R4_PIN_SOURCE ?= $(R3)/floorplan/ponrx.def
R4_SETTING_FILES := flow/settings.tcl flow/r2/settings.tcl $(R3_SETTINGS) $(R4_SETTINGS)
R4_STAGE_INPUTS := $(R4_SETTING_FILES) flow/r2/load.tcl flow/wire_rc.tcl $(R4_SDC)
R4_CAPTURE_CORNERS := slow typical fast
R4_CAPTURE_INPUTS := flow/r2/capture_check.tcl flow/r2/capture_timing.tcl

# R4_FUNC_EXTRA_SDC, empty for 4.0, is appended to the functional mode alone.
R4_FUNC_EXTRA_SDC ?=

$(R4_SDC): $(R4)/sdc/ponrx_%.sdc: sdc/ponrx_%.sdc $(R4_CLOCK_SDC) $(R4_FUNC_EXTRA_SDC)
	@mkdir -p $(@D)
	cat sdc/ponrx_$*.sdc $(R4_CLOCK_SDC) $(if $(filter func,$*),$(R4_FUNC_EXTRA_SDC)) > $@

.PHONY: r4 r4-floorplan r4-scan r4-pdn r4-place r4-place-report r4-check-floorplan r4-check-floorplan-negative \
	r4-cts r4-groute r4-route r4-eco r4-route-report r4-gds r4-views r4-image r4-breakdown r4-early
r4: r4-place-report r4-check-floorplan r4-check-floorplan-negative r4-cts r4-eco r4-route-report \
	r4-gds r4-views r4-image

r4-floorplan: $(R4)/floorplan/ponrx.odb

$(R4)/floorplan/inputs.sha256: $(R4_NETLIST) $(R4_PIN_SOURCE) $(R4_SETTING_FILES) flow/r4/floorplan.tcl FORCE
	$(stamp)

$(R4)/floorplan/ponrx.odb: $(R4)/floorplan/inputs.sha256
	$(call r4_stage,floorplan,flow/r4/floorplan.tcl,floorplan)
	@grep -E '^(pins:|row |netlist:)' $(R4)/floorplan/floorplan.log

r4-scan: $(R4)/scan/ponrx.odb

$(R4)/scan/inputs.sha256: $(R4)/floorplan/ponrx.odb flow/settings.tcl flow/scan_replace.tcl FORCE
	$(stamp)

$(R4)/scan/ponrx.odb: $(R4)/scan/inputs.sha256
	$(call r4_stage,scan,flow/scan_replace.tcl,scan_replace)

r4-pdn: $(R4)/pdn/ponrx.odb

$(R4)/pdn/inputs.sha256: $(R4)/scan/ponrx.odb flow/settings.tcl flow/pdn.tcl FORCE
	$(stamp)

$(R4)/pdn/ponrx.odb: $(R4)/pdn/inputs.sha256
	$(call r4_stage,pdn,flow/pdn.tcl,pdn)

# Release 4.0 placement
# Release 3.0's placement script: spares, balanced chains without a Gray
# pointer at a segment's end, and every clock gate at its registers.
r4-place: $(R4)/place/ponrx.odb

$(R4)/place/inputs.sha256: $(R4)/pdn/ponrx.odb $(R4_FUNC_SDC) $(R4_SETTING_FILES) \
		flow/r2/place.tcl flow/r2/spares.tcl flow/r2/scan_stitch.tcl flow/clock_domains.tcl flow/tie_share.tcl \
		flow/r3/place.tcl flow/r3/gates.tcl FORCE
	$(stamp)

$(R4)/place/ponrx.odb: $(R4)/place/inputs.sha256
	$(call r4_stage,place,flow/r3/place.tcl,place)
	$(call sdc_match_check,$(R4:build/%=%)/place,place)
	@grep '^gates:' $(R4)/place/place.log

r4-place-report: $(R4)/place/reports/summary.txt

$(R4)/place/report.sha256: $(R4)/place/ponrx.odb $(R4_FUNC_SDC) flow/settings.tcl flow/report_place.tcl \
		flow/cell_origins.tcl FORCE
	$(stamp)

$(R4)/place/reports/summary.txt: $(R4)/place/report.sha256
	$(call r4_stage,place,flow/report_place.tcl,report_place)
	$(call sdc_match_check,$(R4:build/%=%)/place,report_place)

# floorplan, chain and spare check on the placed DEF, with 4.0's outline,
# utilization and pin rules
r4-check-floorplan: $(R4)/place/ponrx.odb
	$(call r4_check_stage,place,flow/check_floorplan.tcl,LAYOUT_RELEASE=2.0)
	@hash=$$(sha256sum $(R4)/place/ponrx.odb | cut -c1-16); \
	    tail -n 1 $(R4)/place/READY 2>/dev/null | grep -q " $$hash$$" \
	    || echo "$$(date -u +%FT%TZ) $$hash" >> $(R4)/place/READY

# The 4.0 rules must reject release 3.0's placed DEF on its die area and
# utilization. Its aspect (3.00) lies inside 4.0's range, so a second run
# narrows the range to 3.1 to 3.2, where the aspect rule must miss.
R4_FLOORPLAN_NEGATIVE_SOURCE ?= $(R3)/place/ponrx.def
R4_FLOORPLAN_NEGATIVE_MISSES := die.area utilization

r4-check-floorplan-negative: $(R4_FLOORPLAN_NEGATIVE_SOURCE)
	@mkdir -p $(R4)/place/negative
	@if $(call r4_script,$(R4)/place/negative/check_floorplan_r3.log,flow/check_floorplan.tcl,\
	    LAYOUT_RELEASE=2.0 CHECK_DEF=$(R4_FLOORPLAN_NEGATIVE_SOURCE)); then \
	    echo "CHECK FAIL the 4.0 floorplan check passed release 3.0's placed DEF"; exit 1; fi
	@failed=""; for rule in $(R4_FLOORPLAN_NEGATIVE_MISSES); do \
	    grep -q "^MISS $$rule " $(R4)/place/negative/check_floorplan_r3.log || failed="$$failed $$rule"; \
	done; \
	grep '^MISS' $(R4)/place/negative/check_floorplan_r3.log; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL the 4.0 floorplan check did not miss:$$failed"; exit 1; fi; \
	echo "CHECK PASS the 4.0 floorplan check rejects release 3.0's placed DEF"
	@if $(call r4_script,$(R4)/place/negative/check_floorplan_aspect.log,flow/check_floorplan.tcl,\
	    LAYOUT_RELEASE=2.0 CHECK_DEF=$(R4_FLOORPLAN_NEGATIVE_SOURCE) CHECK_ASPECT_RANGE="3.1 3.2"); then \
	    echo "CHECK FAIL the 4.0 floorplan check passed with the aspect range narrowed"; exit 1; fi
	@grep '^MISS aspect range ' $(R4)/place/negative/check_floorplan_aspect.log \
	    && echo "CHECK PASS the 4.0 aspect rule rejects 3.0's aspect against a range of 3.1 to 3.2" \
	    || { echo "CHECK FAIL the aspect rule did not miss with the range narrowed"; exit 1; }

r4-early: $(R4)/place/ponrx.odb
	signoff run signoff/ponrx_r4.toml --early $(R4)/place/ponrx.def --out build/signoff-r4-early

# area breakdown of a routed database (run r4-1 read release 3.0's)
BREAKDOWN_LAYOUT ?= $(R3)/eco/ponrx.odb
BREAKDOWN_OUT    ?= $(R3)/breakdown

r4-breakdown: $(BREAKDOWN_LAYOUT)
	$(call r4_breakdown,$(BREAKDOWN_LAYOUT),$(BREAKDOWN_OUT))
	python3 flow/r4/gap_wires.py --def $(basename $(BREAKDOWN_LAYOUT)).def --macros $(BREAKDOWN_OUT)/macros.txt \
	    --core "$$(cat $(BREAKDOWN_OUT)/core.txt)" > $(BREAKDOWN_OUT)/gap_wires.txt
	@cat $(BREAKDOWN_OUT)/cells_by_class.txt $(BREAKDOWN_OUT)/bands.txt $(BREAKDOWN_OUT)/pins_by_edge.txt \
	    $(BREAKDOWN_OUT)/gap_wires.txt
	@head -12 $(BREAKDOWN_OUT)/repair_nets.txt


# Release 4.0 trees, routing and views
# Release 3.0's stages with 4.0's settings. The tree stage keeps its
# database only when the capture stop check passes at every corner and
# every new clock gate keeps release 3.0's rule. After global routing,
# 4.0's clock step mends the clock nets that miss the clock transition
# limit.
r4-cts: $(R4)/cts/ponrx.odb

$(R4)/cts/inputs.sha256: $(R4)/place/ponrx.odb $(R4_STAGE_INPUTS) $(R4_CAPTURE_INPUTS) $(ECO3)/synth/ponrx.v \
		flow/r3/gates.tcl flow/clock_root.tcl flow/r2/cts.tcl tools/cts_hook.tcl flow/r3/gate_check.tcl FORCE
	$(stamp)

$(R4)/cts/ponrx.odb: $(R4)/cts/inputs.sha256
	$(call r4_stage,cts,flow/r2/cts.tcl,cts)
	$(call sdc_match_check,$(R4:build/%=%)/cts,cts)
	@grep -E '^(branch|tree:|setup|hold)' $(R4)/cts/reports/summary.txt
	$(call r4_capture_check,cts,$(R4_CAPTURE_CORNERS),CAPTURE_LAYOUT=$(R4)/cts/ponrx.odb,\
		$(R4)/cts/ponrx.odb $(R4)/cts/ponrx.def $(R4)/cts/ponrx.v)
	$(call r4_gate_check,cts,GATE_LAYOUT=$(R4)/cts/ponrx.odb,$(R4)/cts/ponrx.odb $(R4)/cts/ponrx.def $(R4)/cts/ponrx.v)

r4-groute: $(R4)/groute/ponrx.odb

$(R4)/groute/inputs.sha256: $(R4)/cts/ponrx.odb $(R4_STAGE_INPUTS) flow/r2/global_route.tcl flow/r4/clock_slew.tcl \
		flow/r4/port_hold.tcl FORCE
	$(stamp)

$(R4)/groute/ponrx.odb: $(R4)/groute/inputs.sha256
	$(call r4_stage,groute,flow/r2/global_route.tcl,global_route)
	$(call sdc_match_check,$(R4:build/%=%)/groute,global_route)
	$(call r4_stage,groute,flow/r4/clock_slew.tcl,clock_slew)
	@grep -v '^  miss' $(R4)/groute/reports/clock_slew.txt
	$(call r4_stage,groute,flow/r4/port_hold.tcl,port_hold)
	@cat $(R4)/groute/reports/port_hold.txt

r4-route: $(R4)/route/ponrx.odb

$(R4)/route/inputs.sha256: $(R4)/groute/ponrx.odb $(R4_STAGE_INPUTS) flow/r2/route.tcl FORCE
	$(stamp)

$(R4)/route/ponrx.odb: $(R4)/route/inputs.sha256
	$(call r4_stage,route,flow/r2/route.tcl,route)
	$(call sdc_match_check,$(R4:build/%=%)/route,route)

# The ECO stage is release 3.0's: repair on the extracted routed database,
# failing on any slew, capacitance or fanout miss that the timer still
# prints.
r4-eco: $(R4)/eco/ponrx.odb

$(R4)/eco/inputs.sha256: $(R4)/route/ponrx.odb $(R4_STAGE_INPUTS) $(R4_CAPTURE_INPUTS) flow/r3/eco.tcl FORCE
	$(stamp)

$(R4)/eco/ponrx.odb: $(R4)/eco/inputs.sha256
	$(call r4_stage,eco,flow/r3/eco.tcl,eco)
	$(call sdc_match_check,$(R4:build/%=%)/eco,eco)
	@cat $(R4)/eco/reports/summary.txt
	@touch $(R4)/eco/ponrx.odb $(R4)/eco/ponrx.def $(R4)/eco/ponrx.v $(R4)/eco/reports/ponrx.spef
	$(call r4_capture_check,eco,$(R4_CAPTURE_CORNERS),\
		CAPTURE_LAYOUT=$(R4)/eco/ponrx.odb CAPTURE_SPEF=$(R4)/eco/reports/ponrx.spef,\
		$(R4)/eco/ponrx.odb $(R4)/eco/ponrx.def $(R4)/eco/ponrx.v)

r4-route-report: $(R4)/route/reports/summary.txt

$(R4)/route/report.sha256: $(R4)/route/ponrx.odb $(R4_STAGE_INPUTS) flow/r2/report_route.tcl flow/cell_origins.tcl FORCE
	$(stamp)

$(R4)/route/reports/summary.txt: $(R4)/route/report.sha256
	$(call r4_stage,route,flow/r2/report_route.tcl,report_route)
	$(call sdc_match_check,$(R4:build/%=%)/route,report_route)

r4-gds: $(R4)/gds/ponrx.gds

$(R4)/gds/ponrx.gds: $(R4)/eco/ponrx.odb flow/gds.py
	@mkdir -p $(R4)/gds
	$(PYTHON_EXE) flow/gds.py --def $(R4)/eco/ponrx.def --out $@ > $(R4)/gds/gds.log 2>&1 \
		|| { tail -20 $(R4)/gds/gds.log; exit 1; }

r4-views: $(foreach corner,$(VIEW_CORNERS),$(R4)/views/ponrx_$(corner).lib) \
	$(R4)/views/ponrx_func.sdc $(R4)/views/ponrx_shift.sdc $(R4)/views/ponrx_capture.sdc

$(R4)/views/ponrx_func_model.sdc: $(R4_FUNC_SDC)
	@mkdir -p $(R4)/views
	grep -v '^set_driving_cell' $< > $@

$(R4)/views/ponrx_%.lib: $(R4)/eco/ponrx.odb $(R4)/views/ponrx_func_model.sdc flow/settings.tcl flow/wire_rc.tcl flow/views.tcl
	$(call view_stage,$*,$(R4))

$(R4)/views/ponrx_func.sdc $(R4)/views/ponrx_shift.sdc $(R4)/views/ponrx_capture.sdc: $(R4)/views/ponrx_%.sdc: \
		$(R4)/views/ponrx_typical.lib sdc/ponrx_%.sdc $(R4_CLOCK_SDC) flow/settings.tcl flow/mode_sdc.tcl
	$(call mode_sdc_stage,$*,$(R4))
	cat $(R4_CLOCK_SDC) $(if $(filter func,$*),$(R4_FUNC_EXTRA_SDC)) >> $@

r4-image: $(R4)/route/ponrx_routed.png

$(R4)/route/ponrx_routed.png: $(R4)/eco/ponrx.odb flow/routed_image.tcl
	@mkdir -p $(R4)/route
	FLOW_BUILD=$(R4) $(call image_stage,$(R4:build/%=%)/route,routed_image)

# Power estimates of the placed and tree databases, as for release 3.0
.PHONY: r4-power
r4-power: $(R4)/place/ponrx.odb $(R4)/cts/ponrx.odb flow/r3/power.tcl flow/r3/gates.tcl $(POWER_ACTIVITY)
	$(call r4_power,place,POWER_ACTIVITY=$(POWER_ACTIVITY))
	$(call r4_power,cts,POWER_TREE=1 POWER_ACTIVITY=$(POWER_ACTIVITY))


# Release 4.0 checks
# Every check of 3.0 that reads the layout, on the 4.0 database: clocks in
# three modes with 4.0's constraints and test clock balance windows derived
# from the 4.0 database, Gray buses, scan_en settle, the four-state reset
# run and the scan shift through all eight chains on the routed netlist,
# the floorplan with 4.0's outline rules, the timestamp with the layout's
# latencies, the LEF, the trial top, the sign-off bench on the routed
# netlist and the clock transition check. The clock and Gray checks run on
# the kit's Liberty and on the flow's copy, as for 3.0, through 4.0's own
# loader (signoff/scripts/load_layout_r4.tcl). The checks that
# read only the RTL (the port traces against 2.1, the bench in four states,
# the gate mutants, the close bench, realignment and the RTL timestamp)
# are 3.0's, since 4.0 keeps 3.0's sources, and run in make r3-checks.
R4_CHECK_BUILD     ?= $(R4)/checks
R4_ECO             ?= $(R4)/eco
R4_VIEWS           ?= $(R4)/views
R4_BALANCE_WINDOWS ?= signoff/scripts/balance_windows_r4.txt
R4_FLOW_LIBERTY    := $(R4_CHECK_BUILD)/flow_liberty
R4_CLOCK_MODES     := func:$(R4_FUNC_SDC) shift:$(R4)/sdc/ponrx_shift.sdc capture:$(R4)/sdc/ponrx_capture.sdc
# $(1) kit or flow
R4_LIBERTY          = CHECK_LOADER=load_layout_r4.tcl CHECK_LIBERTY=$(1) \
                      CLOCK_GATE_SLEW_LIMIT=$(R3_GATE_SLEW_LIMIT) CLOCK_GATE_SLEW_CORNERS=$(R3_GATE_SLEW_CORNERS) \
                      CLOCK_SLOT_LAG=1
R4_LAYOUT          := ODB=$(R4_ECO)/ponrx.odb DEF= NETLIST=$(R4_ECO)/ponrx.v CHECK_BUILD=$(R4_CHECK_BUILD) \
                      SCAN_CHAINS=$(R4)/place/scan_chains.txt BALANCE_WINDOWS=$(R4_BALANCE_WINDOWS) \
                      FUNC_SDC=$(R4_FUNC_SDC) SHIFT_SDC=$(R4)/sdc/ponrx_shift.sdc CAPTURE_SDC=$(R4)/sdc/ponrx_capture.sdc

.PHONY: r4-balance-windows r4-checks r4-check-floorplan-routed r4-liberty-figures

r4-balance-windows: $(R4_ECO)/ponrx.odb $(R4_SDC)
	$(MAKE) --no-print-directory balance-windows ODB=$(R4_ECO)/ponrx.odb DEF= CHECK_BUILD=$(R4_CHECK_BUILD) \
	    CAPTURE_SDC=$(R4)/sdc/ponrx_capture.sdc BALANCE_WINDOWS_OUT=$(R4_BALANCE_WINDOWS) $(call R4_LIBERTY,kit)

# floorplan, chain, spare, outline and pin check on the routed DEF
r4-check-floorplan-routed:
	@mkdir -p $(R4_CHECK_BUILD)
	@$(call r4_script,$(R4_CHECK_BUILD)/check_floorplan.log,flow/check_floorplan.tcl,\
	    LAYOUT_RELEASE=2.0 CHECK_DEF=$(R4_ECO)/ponrx.def CHECK_ROUTED=1); status=$$?; \
	grep -E '^(ok|MISS|    ) |^core |^floorplan check|^Error' $(R4_CHECK_BUILD)/check_floorplan.log; exit $$status

r4-liberty-figures:
	@mkdir -p $(R4_CHECK_BUILD)
	@tclsh signoff/scripts/liberty_figures.tcl $(R4_CHECK_BUILD) $(R4_FLOW_LIBERTY) > $(R4_CHECK_BUILD)/liberty_figures.txt; \
	    status=$$?; cat $(R4_CHECK_BUILD)/liberty_figures.txt; exit $$status

# Every 4.0 addition on a bad input: the floorplan check on 3.0's placed
# DEF, the clock transition check, and the kept verdicts' digest check.
.PHONY: r4-negative
r4-negative:
	@failed=""; \
	run() { name=$$1; shift; echo "== 4.0 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run floorplan-negative r4-check-floorplan-negative; \
	run clock-transition-negative check-clock-transition-negative; \
	run kept-verdicts-negative kept-verdicts-negative; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 4.0 negative checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 4.0 negative checks"

# Release 4.1 runs these checks on its own database, with its RTL in the
# timestamp check (R4_RELEASE and R4_TIMESTAMP_*).
R4_RELEASE       ?= 4.0
R4_TIMESTAMP_TB  ?= $(R3_TIMESTAMP_TB)
R4_TIMESTAMP_RTL ?= $(R3_TIMESTAMP_RTL)
R4_TIMESTAMP_TOP ?= $(R3_TREE)/rtl/ponrx.v

r4-checks: $(R4_ECO)/ponrx.odb $(R3)/design.json $(R4_VIEWS)/ponrx_typical.lib $(R4_TIMESTAMP_TB) $(R4_SDC)
	@failed=""; \
	run() { name=$$1; shift; echo "== $(R4_RELEASE) $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run own-checks own-checks $(R4_LAYOUT) "CLOCK_MODES=$(R4_CLOCK_MODES)" $(call R4_LIBERTY,kit); \
	run clocks-flow-liberty check-clocks $(R4_LAYOUT) "CLOCK_MODES=$(R4_CLOCK_MODES)" CHECK_BUILD=$(R4_FLOW_LIBERTY) \
	    $(call R4_LIBERTY,flow); \
	run gray-flow-liberty check-gray $(R4_LAYOUT) CHECK_BUILD=$(R4_FLOW_LIBERTY) $(call R4_LIBERTY,flow); \
	run liberty-figures r4-liberty-figures; \
	run clock-transition check-clock-transition; \
	run scan-skew check-scan-skew $(R4_LAYOUT); \
	run floorplan r4-check-floorplan-routed; \
	run timestamp check-timestamp-layout TIMESTAMP_LAYOUT=$(R4)/timestamp_layout \
	    TIMESTAMP_LAYOUT_ODB=$(R4_ECO)/ponrx.odb TIMESTAMP_LAYOUT_SPEF=$(R4_ECO)/reports/ponrx.spef \
	    TIMESTAMP_TB=$(R4_TIMESTAMP_TB) TIMESTAMP_RTL="$(R4_TIMESTAMP_RTL)" TIMESTAMP_TOP=$(R4_TIMESTAMP_TOP); \
	run lef check-lef HANDOFF_VIEWS=$(R4_VIEWS); \
	run trial-top trial-top TRIAL_VIEWS=$(R4_VIEWS) TRIAL_TOP=$(R4_CHECK_BUILD)/trial_top \
	    TRIAL_DIR=$(R4_CHECK_BUILD)/trial_top; \
	run bench-netlist r4-bench-netlist; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL $(R4_RELEASE) checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS $(R4_RELEASE) checks"


# Release 4.1 sources
# Release 4.1 changes the 3.0 sources in four patches, applied in this
# order to a copy of the 3.0 tree under build/r41/tree: the lane's write
# gate at a lock loss, the arrival timestamp's early bit with the tree's
# copies of the lane benches for the wider entry, and the register bridge
# and context paths that a reset could split. The testbench is the 3.0
# tree's, unchanged.
R41_PATCHES := flow/r41/lock.patch flow/r41/stamp.patch flow/r41/stamp_tests.patch flow/r41/reset.patch

.PHONY: r41-tree
r41-tree: $(R41)/design.json

$(R41)/tree.sha256: $(R3)/tree.sha256 $(R41_PATCHES) flow/rtl.f FORCE
	$(stamp)

$(R41)/design.json: $(R41)/tree.sha256 $(R3)/design.json
	rm -rf $(R41_TREE)
	mkdir -p $(R41_TREE)
	cp -r $(R3_TREE)/. $(R41_TREE)/
	for file in $(R41_PATCHES); do patch -d $(R41_TREE) -p1 --no-backup-if-mismatch --quiet < $$file || exit 1; done
	sed -e 's|"rtl/|"$(R41_TREE)/rtl/|' -e 's|"tb/|"$(R41_TREE)/tb/|' $(R41_TREE)/design.json > $@
	sed -e 's|^rtl/|$(R41_TREE)/rtl/|' flow/rtl.f > $(R41)/rtl.f

R41_RTL = $(patsubst rtl/%,$(R41_TREE)/rtl/%,$(1))

# Release 4.1 layout
# Release 4.0's stages, outline, pins and constraints on the 4.1 netlist, in
# build/r41, with flow/r41/settings.tcl read after 4.0's settings and the
# lock sample's bound added to the functional constraints. Each target runs
# its 4.0 namesake with R4 set to the 4.1 build folder.
R41_NETLIST := $(R41)/synth/ponrx.v
R41_SETTING_FILES := flow/settings.tcl flow/r2/settings.tcl $(R3_SETTINGS) flow/r4/settings.tcl flow/r41/settings.tcl \
                     flow/r41/clock_resize.tcl
R41_MAKE     = $(MAKE) --no-print-directory R4=$(R41) R4_NETLIST=$(R41_NETLIST) \
               R4_SETTINGS=flow/r41/settings.tcl R4_SETTING_FILES="$(R41_SETTING_FILES)" \
               R4_FUNC_EXTRA_SDC=sdc/ponrx_r41_lock.sdc

.PHONY: r41 r41-place r41-early
r41: $(R41_NETLIST)
	$(R41_MAKE) r4

# The 4.0 rules build these files themselves inside that call.
ifneq ($(R4),$(R41))
$(R41)/eco/ponrx.odb $(R41)/eco/ponrx.def $(R41)/gds/ponrx.gds: $(R41_NETLIST) FORCE
	$(R41_MAKE) $@
endif

r41-place: $(R41_NETLIST)
	$(R41_MAKE) r4-place-report r4-check-floorplan

r41-early: r41-place
	signoff run signoff/ponrx_r41.toml --early $(R41)/place/ponrx.def --out build/signoff-r41-early

# Release 4.1 checks
# Every 4.0 check on the 4.1 database, with the test clock balance windows
# derived from it and the 4.1 RTL in the timestamp check, then 4.1's own:
# the reset-domain crossings, the lane benches with the early bit, the lock
# split bench, the parser bench, the RTL timestamp check and the locked
# bench in four states. r41-negative runs their negative runs, with 4.0's
# floorplan and clock transition ones on the 4.1 database (make signoff runs
# the kept-verdict one before the sign-off runs).
R41_BALANCE_WINDOWS := signoff/scripts/balance_windows_r41.txt
R41_CHECKS = $(R41_MAKE) R4_RELEASE=4.1 R4_BALANCE_WINDOWS=$(R41_BALANCE_WINDOWS) \
             R4_TIMESTAMP_TB=$(R41_TIMESTAMP_TB) R4_TIMESTAMP_RTL="$(R41_TIMESTAMP_RTL)" \
             R4_TIMESTAMP_TOP=$(R41_TREE)/rtl/ponrx.v

.PHONY: r41-balance-windows r41-checks r41-negative r41-image
r41-balance-windows: $(R41)/eco/ponrx.odb
	$(R41_MAKE) r4-balance-windows R4_BALANCE_WINDOWS=$(R41_BALANCE_WINDOWS)

r41-checks: $(R41)/eco/ponrx.odb $(R41)/design.json
	@failed=""; \
	run() { name=$$1; shift; echo "== 4.1 $$name"; "$$@" || failed="$$failed $$name"; }; \
	run layout $(R41_CHECKS) r4-checks; \
	run reset-paths $(MAKE) --no-print-directory reset-paths; \
	run lane $(MAKE) --no-print-directory r41-lane; \
	run split $(MAKE) --no-print-directory r41-split; \
	run parser $(MAKE) --no-print-directory r41-parser; \
	run timestamp-rtl $(MAKE) --no-print-directory r41-timestamp; \
	run bench $(MAKE) --no-print-directory r41-bench; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 4.1 checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 4.1 checks"

r41-negative: $(R41)/eco/ponrx.odb $(R41)/design.json
	@failed=""; \
	run() { name=$$1; shift; echo "== 4.1 $$name"; "$$@" || failed="$$failed $$name"; }; \
	run floorplan $(R41_CHECKS) r4-check-floorplan-negative; \
	run clock-transition $(R41_CHECKS) check-clock-transition-negative; \
	run reset-paths $(MAKE) --no-print-directory reset-paths-negative; \
	run lane $(MAKE) --no-print-directory r41-lane-negative; \
	run split $(MAKE) --no-print-directory r41-split-r3; \
	run timestamp $(MAKE) --no-print-directory r41-timestamp-negative; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 4.1 negative checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 4.1 negative checks"

r41-image: $(R41)/eco/ponrx.odb
	$(R41_MAKE) r4-image


# Release 2.0
# A new place and route of release 1.1's netlist with release 1.2's
# constraints, in build/r2. The floorplan, scan replacement and power grid
# are release 1.0's scripts. Placement with spares and balanced chains, and
# the trees with the capture mode, are 2.0's own.
R2_NETLIST := $(ECO1)/synth/ponrx.v

.PHONY: r2 r2-floorplan r2-scan r2-pdn r2-place r2-place-report r2-check-floorplan r2-placed-image
r2: r2-place-report r2-check-floorplan r2-cts r2-cts-gray r2-eco r2-route-report r2-gds r2-views r2-image

r2-floorplan: $(R2)/floorplan/ponrx.odb

# The signal pins are then put back where release 1.0's floorplan has them.
$(R2)/floorplan/inputs.sha256: $(R2_NETLIST) build/floorplan/ponrx.odb flow/settings.tcl flow/floorplan.tcl \
		flow/r2/settings.tcl flow/r2/pins.tcl FORCE
	$(stamp)

$(R2)/floorplan/ponrx.odb: $(R2)/floorplan/inputs.sha256
	$(call r2_stage,floorplan,flow/floorplan.tcl,floorplan)
	$(call r2_stage,floorplan,flow/r2/pins.tcl,pins)

r2-scan: $(R2)/scan/ponrx.odb

$(R2)/scan/inputs.sha256: $(R2)/floorplan/ponrx.odb flow/settings.tcl flow/scan_replace.tcl FORCE
	$(stamp)

$(R2)/scan/ponrx.odb: $(R2)/scan/inputs.sha256
	$(call r2_stage,scan,flow/scan_replace.tcl,scan_replace)

r2-pdn: $(R2)/pdn/ponrx.odb

$(R2)/pdn/inputs.sha256: $(R2)/scan/ponrx.odb flow/settings.tcl flow/pdn.tcl FORCE
	$(stamp)

$(R2)/pdn/ponrx.odb: $(R2)/pdn/inputs.sha256
	$(call r2_stage,pdn,flow/pdn.tcl,pdn)

# Release 2.0 placement
# Spares and balanced chains with lockup latches. The placed database is
# marked ready for the tree stage only by r2-check-floorplan.
r2-place: $(R2)/place/ponrx.odb

$(R2)/place/inputs.sha256: $(R2)/pdn/ponrx.odb $(FUNC_SDC) flow/settings.tcl flow/r2/settings.tcl flow/r2/place.tcl \
		flow/r2/spares.tcl flow/r2/scan_stitch.tcl flow/clock_domains.tcl flow/tie_share.tcl FORCE
	$(stamp)

$(R2)/place/ponrx.odb: $(R2)/place/inputs.sha256
	$(call r2_stage,place,flow/r2/place.tcl,place)
	$(call sdc_match_check,r2/place,place)

r2-place-report: $(R2)/place/reports/summary.txt

$(R2)/place/report.sha256: $(R2)/place/ponrx.odb $(FUNC_SDC) flow/settings.tcl flow/report_place.tcl flow/cell_origins.tcl FORCE
	$(stamp)

$(R2)/place/reports/summary.txt: $(R2)/place/report.sha256
	$(call r2_stage,place,flow/report_place.tcl,report_place)
	$(call sdc_match_check,r2/place,report_place)

# floorplan, chain and spare check on the placed DEF
# A database that passes is marked ready for the tree stage by a line in
# READY with its hash.
r2-check-floorplan: $(R2)/place/ponrx.odb
	$(call r2_check_stage,place,flow/check_floorplan.tcl,LAYOUT_RELEASE=2.0)
	@hash=$$(sha256sum $(R2)/place/ponrx.odb | cut -c1-16); \
	    tail -n 1 $(R2)/place/READY 2>/dev/null | grep -q " $$hash$$" \
	    || echo "$$(date -u +%FT%TZ) $$hash" >> $(R2)/place/READY

# The check must fail on what it is meant to catch. Release 1.0's placed
# DEF has no spares and chains of one domain each, with chain 1 ending on a
# synchronizer's second stage. The other rules are seen failing on copies of
# the 2.0 DEF, each with one planted fault. A run passes only if every
# listed rule misses.
R2_NEGATIVE := $(R2)/negative
R2_FAULTS := segment_end:segment.ends latch_clock:lockup.latches chain_end_domain:chains.end.in.scan_out.s.domain \
	spare_in_chain:no.spare.in.a.chain one_tie_group:spare.tie-offs one_tie_group:spare.mix \
	shared_tie:spare.tie-offs spare_output:spare.outputs.open spare_clock:spare.flop.clocks \
	spare_unfixed:spares.fixed
R2_RELEASE_1_0_MISSES := chain.0.\(lane0\) chain.4.\(hclk\) chains.balanced segment.ends spare.groups spares.by.region

.PHONY: r2-check-floorplan-negative
r2-check-floorplan-negative: $(R2)/place/ponrx.odb build/place/ponrx.odb
	@mkdir -p $(R2_NEGATIVE)
	@failed=""; \
	check() { \
	    if $(call r2_script,$(R2_NEGATIVE)/$$1.log,flow/check_floorplan.tcl,LAYOUT_RELEASE=2.0 CHECK_DEF=$$2); then \
	        failed="$$failed $$1:passed"; \
	    fi; \
	    grep '^MISS' $(R2_NEGATIVE)/$$1.log | sed "s/^/$$1: /"; \
	}; \
	check release_1.0 build/place/ponrx.def; \
	for rule in $(R2_RELEASE_1_0_MISSES); do \
	    grep -q "^MISS $$rule " $(R2_NEGATIVE)/release_1.0.log || failed="$$failed release_1.0:$$rule"; \
	done; \
	for fault in $(sort $(foreach pair,$(R2_FAULTS),$(firstword $(subst :, ,$(pair))))); do \
	    $(call r2_script,$(R2_NEGATIVE)/$$fault.copy.log,flow/r2/negative_def.tcl,NEGATIVE_FAULT=$$fault) \
	        || { failed="$$failed $$fault:no-copy"; continue; }; \
	    check $$fault $(R2_NEGATIVE)/$$fault.def; \
	done; \
	for pair in $(R2_FAULTS); do \
	    grep -q "^MISS $${pair#*:} " $(R2_NEGATIVE)/$${pair%%:*}.log || failed="$$failed $$pair"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL floorplan check negative runs:$$failed"; exit 1; fi; \
	echo "CHECK PASS floorplan check negative runs: every planted fault and release 1.0 fail the 2.0 rules"

# picture of the 2.0 placement
r2-placed-image: $(R2)/place/ponrx_placed.png

$(R2)/place/ponrx_placed.png: $(R2)/place/ponrx.odb flow/placed_image.tcl
	FLOW_BUILD=$(R2) $(call image_stage,r2/place,placed_image)

# Release 2.0 trees, routing and views
# The stages from the tree on time func, shift and capture at the slow and
# fast corners. The tree stage gives scan_clk's branches into the root muxes
# their delay before it repairs, and its database is kept only when the
# capture stop check passes at every corner, a session each. The same check
# runs on the final database with its extraction. GDS, views and picture
# are made with release 1.0's scripts from build/r2/eco.
R2_STAGE_INPUTS := flow/settings.tcl flow/r2/settings.tcl flow/r2/load.tcl flow/wire_rc.tcl \
	$(FUNC_SDC) sdc/ponrx_shift.sdc sdc/ponrx_capture.sdc
R2_CAPTURE_CORNERS := slow typical fast
R2_CAPTURE_INPUTS := flow/r2/capture_check.tcl flow/r2/capture_timing.tcl

.PHONY: r2-cts r2-cts-gray r2-groute r2-route r2-eco r2-route-report r2-gds r2-views r2-image \
	r2-capture-check r2-capture-check-negative

r2-cts: $(R2)/cts/ponrx.odb

$(R2)/cts/inputs.sha256: $(R2)/place/ponrx.odb $(R2_STAGE_INPUTS) $(R2_CAPTURE_INPUTS) flow/clock_root.tcl \
		flow/r2/cts.tcl tools/cts_hook.tcl FORCE
	$(stamp)

$(R2)/cts/ponrx.odb: $(R2)/cts/inputs.sha256
	$(call r2_stage,cts,flow/r2/cts.tcl,cts)
	$(call sdc_match_check,r2/cts,cts)
	@grep -E '^(branch|tree:|setup|hold)' $(R2)/cts/reports/summary.txt
	$(call r2_capture_check,cts,$(R2_CAPTURE_CORNERS),CAPTURE_LAYOUT=$(R2)/cts/ponrx.odb,\
		$(R2)/cts/ponrx.odb $(R2)/cts/ponrx.def $(R2)/cts/ponrx.v)

# Gray pointer arrival and skew on the tree's estimates, as a report ahead
# of routing
r2-cts-gray: $(R2)/cts/ponrx.odb
	$(MAKE) --no-print-directory check-gray ODB=$(R2)/cts/ponrx.odb DEF= CHECK_BUILD=$(R2)/cts/checks

r2-groute: $(R2)/groute/ponrx.odb

$(R2)/groute/inputs.sha256: $(R2)/cts/ponrx.odb $(R2_STAGE_INPUTS) flow/r2/global_route.tcl FORCE
	$(stamp)

$(R2)/groute/ponrx.odb: $(R2)/groute/inputs.sha256
	$(call r2_stage,groute,flow/r2/global_route.tcl,global_route)
	$(call sdc_match_check,r2/groute,global_route)

r2-route: $(R2)/route/ponrx.odb

$(R2)/route/inputs.sha256: $(R2)/groute/ponrx.odb $(R2_STAGE_INPUTS) flow/r2/route.tcl FORCE
	$(stamp)

$(R2)/route/ponrx.odb: $(R2)/route/inputs.sha256
	$(call r2_stage,route,flow/r2/route.tcl,route)
	$(call sdc_match_check,r2/route,route)

# The ECO stage passes an unchanged database on with the routed one's date,
# so both are touched, as in release 1.0.
r2-eco: $(R2)/eco/ponrx.odb

$(R2)/eco/inputs.sha256: $(R2)/route/ponrx.odb $(R2_STAGE_INPUTS) $(R2_CAPTURE_INPUTS) flow/r2/eco.tcl FORCE
	$(stamp)

$(R2)/eco/ponrx.odb: $(R2)/eco/inputs.sha256
	$(call r2_stage,eco,flow/r2/eco.tcl,eco)
	$(call sdc_match_check,r2/eco,eco)
	@cat $(R2)/eco/reports/summary.txt
	@touch $@
	@touch $(R2)/eco/reports/ponrx.spef
	$(call r2_capture_check,eco,$(R2_CAPTURE_CORNERS),\
		CAPTURE_LAYOUT=$(R2)/eco/ponrx.odb CAPTURE_SPEF=$(R2)/eco/reports/ponrx.spef,\
		$(R2)/eco/ponrx.odb $(R2)/eco/ponrx.def $(R2)/eco/ponrx.v)

r2-route-report: $(R2)/route/reports/summary.txt

$(R2)/route/report.sha256: $(R2)/route/ponrx.odb $(R2_STAGE_INPUTS) flow/r2/report_route.tcl flow/cell_origins.tcl FORCE
	$(stamp)

$(R2)/route/reports/summary.txt: $(R2)/route/report.sha256
	$(call r2_stage,route,flow/r2/report_route.tcl,report_route)
	$(call sdc_match_check,r2/route,report_route)

r2-gds: $(R2)/gds/ponrx.gds

$(R2)/gds/ponrx.gds: $(R2)/eco/ponrx.odb flow/gds.py
	@mkdir -p $(R2)/gds
	$(PYTHON_EXE) flow/gds.py --def $(R2)/eco/ponrx.def --out $@ > $(R2)/gds/gds.log 2>&1 \
		|| { tail -20 $(R2)/gds/gds.log; exit 1; }

r2-views: $(foreach corner,$(VIEW_CORNERS),$(R2)/views/ponrx_$(corner).lib) \
	$(R2)/views/ponrx_func.sdc $(R2)/views/ponrx_shift.sdc $(R2)/views/ponrx_capture.sdc

$(R2)/views/ponrx_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(R2)/views
	grep -v '^set_driving_cell' $< > $@

$(R2)/views/ponrx_%.lib: $(R2)/eco/ponrx.odb $(R2)/views/ponrx_func_model.sdc flow/settings.tcl flow/wire_rc.tcl flow/views.tcl
	$(call view_stage,$*,$(R2))

$(R2)/views/ponrx_func.sdc $(R2)/views/ponrx_shift.sdc $(R2)/views/ponrx_capture.sdc: $(R2)/views/ponrx_%.sdc: \
		$(R2)/views/ponrx_typical.lib sdc/ponrx_%.sdc flow/settings.tcl flow/mode_sdc.tcl
	$(call mode_sdc_stage,$*,$(R2))

r2-image: $(R2)/route/ponrx_routed.png

$(R2)/route/ponrx_routed.png: $(R2)/eco/ponrx.odb flow/routed_image.tcl
	@mkdir -p $(R2)/route
	FLOW_BUILD=$(R2) $(call image_stage,r2/route,routed_image)

# The stop check on any database, and on a bad input that it must reject: a
# capture SDC that makes lane 2's clock mux 1.5 ns slow at the fast corner,
# which takes the tester pins' hold into lane 2 far below the bound. The
# session holds a func scene too, so the delay names its scene.
R2_CHECK_LOG    ?= cts/check
R2_CHECK_LAYOUT ?= $(R2)/cts/ponrx.odb
R2_CHECK_SPEF   ?=
R2_CAPTURE_NEGATIVE := $(R2)/cts/negative

r2-capture-check:
	$(call r2_capture_check,$(R2_CHECK_LOG),$(R2_CAPTURE_CORNERS),\
		CAPTURE_LAYOUT=$(R2_CHECK_LAYOUT) CAPTURE_SPEF=$(R2_CHECK_SPEF) CAPTURE_SDC=$(CAPTURE_SDC))

r2-capture-check-negative: $(R2)/cts/ponrx.odb
	@mkdir -p $(R2_CAPTURE_NEGATIVE)
	@{ cat sdc/ponrx_capture.sdc; echo "set_assigned_delay -cell -scene capture_fast" \
	    "-from [get_pins {g_lane[2].u_rx_clk_mux.u_mux/A1}] -to [get_pins {g_lane[2].u_rx_clk_mux.u_mux/X}] 1.5"; } \
	    > $(R2_CAPTURE_NEGATIVE)/slow_lane2_mux.sdc
	@if $(MAKE) --no-print-directory r2-capture-check R2_CAPTURE_CORNERS=fast R2_CHECK_LOG=cts/negative \
	    CAPTURE_SDC=$(R2_CAPTURE_NEGATIVE)/slow_lane2_mux.sdc > $(R2_CAPTURE_NEGATIVE)/check.log 2>&1; then \
	    cat $(R2_CAPTURE_NEGATIVE)/check.log; echo "CHECK FAIL the capture stop check passed with lane 2's mux 1.5 ns slow"; exit 1; \
	fi
	@grep -E '^MISS capture hold .* -> lane2 ' $(R2_CAPTURE_NEGATIVE)/check.log \
	    || { cat $(R2_CAPTURE_NEGATIVE)/check.log; echo "CHECK FAIL the capture stop check failed, but not on lane 2"; exit 1; }
	@echo "CHECK PASS capture stop check negative run: it rejects a capture SDC with lane 2's mux 1.5 ns slow"


# Release 2.0 checks
# The 2.0 layout has its own chain list and test clock balance windows. The
# RTL checks are release 1.1's, since the sources are. The windows file is
# generated from the routed database by make r2-balance-windows and
# committed.
R2_BALANCE_WINDOWS ?= signoff/scripts/balance_windows_r2.txt
R2_LAYOUT          := ODB=$(R2)/eco/ponrx.odb DEF= NETLIST=$(R2)/eco/ponrx.v CHECK_BUILD=$(R2)/checks \
                      SCAN_CHAINS=$(R2)/place/scan_chains.txt BALANCE_WINDOWS=$(R2_BALANCE_WINDOWS)

.PHONY: r2-checks r2-negative r2-balance-negative r2-balance-windows

r2-balance-windows: $(R2)/eco/ponrx.odb
	$(MAKE) --no-print-directory balance-windows ODB=$(R2)/eco/ponrx.odb DEF= CHECK_BUILD=$(R2)/checks \
	    BALANCE_WINDOWS_OUT=$(R2_BALANCE_WINDOWS)

# The project's own checks on the 2.0 database: clocks in all three modes
# against the 2.0 windows, Gray buses, scan_en's settle time, scan shift
# through the mixed chains at zero delay and with late lane and hclk
# trees, the four-state reset, the timestamp with the layout's latencies
# and realignment.
r2-checks: $(R2)/eco/ponrx.odb $(ECO1)/design.json
	@failed=""; \
	run() { name=$$1; shift; echo "== 2.0 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run own-checks own-checks $(R2_LAYOUT); \
	run scan-skew check-scan-skew $(R2_LAYOUT); \
	run timestamp check-timestamp-layout TIMESTAMP_LAYOUT=$(R2)/timestamp_layout \
	    TIMESTAMP_LAYOUT_ODB=$(R2)/eco/ponrx.odb TIMESTAMP_LAYOUT_SPEF=$(R2)/eco/reports/ponrx.spef \
	    TIMESTAMP_RTL="$(call ECO1_RTL,$(TIMESTAMP_RTL))"; \
	run realign check-realign LANE_BUILD=$(R2)/lane LANE_SYNC="$(call ECO1_RTL,$(LANE_SYNC))" \
	    LANE_FRONT="$(call ECO1_RTL,$(LANE_FRONT))"; \
	run balance-negative r2-balance-negative; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 2.0 checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 2.0 checks"

# The 2.0 windows must reject the 1.2 database where it lies outside them.
# Where it lies inside, the 2.0 database with lane 2's clock mux made 1.5 ns
# slow must be rejected instead.
R2_CHECK_NEGATIVE := $(R2)/checks/negative

r2-balance-negative: $(R2_CHECK_NEGATIVE)/slow_lane2_mux.sdc
	@log=$(R2_CHECK_NEGATIVE)/balance_1.2.log; \
	$(MAKE) --no-print-directory check-clocks CLOCK_MODES=capture:$(CAPTURE_SDC) "CHECK_CORNERS=slow fast" \
	    ODB=$(ECO2)/eco/ponrx.odb DEF= BALANCE_WINDOWS=$(R2_BALANCE_WINDOWS) CHECK_BUILD=$(R2_CHECK_NEGATIVE)/balance_1.2 \
	    > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL scan_clk balance of' $$log; then \
	    echo "caught balance_1.2: $$(grep -m 1 '^CHECK FAIL scan_clk balance of' $$log)"; exit 0; \
	fi; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^CHECK PASS' $$log)" -ne 2 ]; then \
	    echo "CHECK FAIL the 1.2 database against the 2.0 windows ended without a verdict, see $$log"; exit 1; \
	fi; \
	echo "note: the 1.2 database lies inside the 2.0 windows, so the 2.0 database with lane 2's mux 1.5 ns slow stands in"; \
	log=$(R2_CHECK_NEGATIVE)/balance_mux.log; \
	$(MAKE) --no-print-directory check-clocks CLOCK_MODES=capture:$(R2_CHECK_NEGATIVE)/slow_lane2_mux.sdc "CHECK_CORNERS=slow fast" \
	    $(R2_LAYOUT) CHECK_BUILD=$(R2_CHECK_NEGATIVE)/balance_mux > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL scan_clk balance of lane2' $$log; then \
	    echo "caught balance_mux: $$(grep -m 1 '^CHECK FAIL scan_clk balance of lane2' $$log)"; \
	else echo "CHECK FAIL the 2.0 windows did not catch lane 2's slow mux, see $$log"; exit 1; fi

# Every own check on a bad input with the 2.0 files, the windows file's own
# faults, the late-tree shift run on the netlist with its lockup latches
# taken out, and the shift bench's lockup latch cases.
r2-negative: $(R2)/eco/ponrx.odb
	@failed=""; \
	run() { name=$$1; shift; echo "== 2.0 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run own-checks-negative own-checks-negative $(R2_LAYOUT); \
	run windows check-clocks-windows-negative $(R2_LAYOUT); \
	run scan-skew check-scan-skew-negative $(R2_LAYOUT); \
	run scan-lockup check-scan-lockup CHECK_BUILD=$(R2)/checks; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 2.0 negative checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 2.0 negative checks"

# Release 2.1 ECO
# The metal-only fix runs on a copy of release 2.0's routed database, and
# only on the released one: the COMPONENTS section of the rebuilt 2.0 DEF,
# fill included, must have the digest of run signoff-5's DEF, which
# eco/eco3/r2_components.sha256 holds. GDS and views are made from the
# result with release 1.0's stage scripts.
R2_COMPONENTS_DEF ?= $(R2)/eco/ponrx.def

.PHONY: eco3 eco3-layout eco3-views eco3-image eco3-start-check eco3-start-check-negative
eco3: eco3-tree eco3-synth eco3-layout $(ECO3)/gds/ponrx.gds eco3-views

eco3-start-check:
	@digest=$$(sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(R2_COMPONENTS_DEF) | sha256sum | cut -d' ' -f1); \
	expected=$$(grep -v '^#' eco/eco3/r2_components.sha256 | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$digest" != "$$expected" ]; then \
	    echo "CHECK FAIL $(R2_COMPONENTS_DEF): COMPONENTS digest $$digest, the released 2.0 layout has $$expected"; exit 1; \
	fi; \
	echo "CHECK PASS $(R2_COMPONENTS_DEF): cells and fill as released in 2.0"

# The check must refuse a 2.0 DEF with one fill cell a site to the east.
ECO3_START_NEGATIVE := $(ECO3)/negative

eco3-start-check-negative: $(R2)/eco/ponrx.def
	@mkdir -p $(ECO3_START_NEGATIVE)
	@awk '/^COMPONENTS / { inside = 1 } \
	    inside && !moved && /FILLER/ && match($$0, /PLACED \( [0-9]+ /) { \
	        x = substr($$0, RSTART + 9, RLENGTH - 10) + 480; \
	        $$0 = substr($$0, 1, RSTART + 8) x substr($$0, RSTART + RLENGTH - 1); moved = 1 } \
	    { print }' $< > $(ECO3_START_NEGATIVE)/moved_fill.def
	@! cmp -s $< $(ECO3_START_NEGATIVE)/moved_fill.def || { echo "CHECK FAIL no fill cell was moved"; exit 1; }
	@if $(MAKE) --no-print-directory eco3-start-check R2_COMPONENTS_DEF=$(ECO3_START_NEGATIVE)/moved_fill.def \
	    > $(ECO3_START_NEGATIVE)/start_check.log 2>&1; then \
	    cat $(ECO3_START_NEGATIVE)/start_check.log; echo "CHECK FAIL the start check passed a moved fill cell"; exit 1; \
	fi
	@grep '^CHECK FAIL' $(ECO3_START_NEGATIVE)/start_check.log
	@echo "CHECK PASS start check negative run: it refuses a 2.0 DEF with one fill cell moved"

eco3-layout: $(ECO3)/eco/ponrx.odb

$(ECO3)/eco/inputs.sha256: $(R2)/eco/ponrx.odb $(R2)/eco/ponrx.def $(R2)/eco/reports/ponrx.spef \
		$(R2_STAGE_INPUTS) $(R2_CAPTURE_INPUTS) $(sort $(wildcard eco/eco3/*.tcl)) eco/eco3/r2_components.sha256 FORCE
	$(stamp)

$(ECO3)/eco/ponrx.odb: $(ECO3)/eco/inputs.sha256
	@$(MAKE) --no-print-directory eco3-start-check
	$(call eco_stage,$(ECO3),eco/eco3/layout.tcl,$(ECO3)/eco/layout.log)
	$(call sdc_match_check,eco3/eco,layout)
	@cat $(ECO3)/eco/reports/summary.txt

$(ECO3)/gds/ponrx.gds: $(ECO3)/eco/ponrx.odb flow/gds.py
	@mkdir -p $(ECO3)/gds
	$(PYTHON_EXE) flow/gds.py --def $(ECO3)/eco/ponrx.def --out $@ > $(ECO3)/gds/gds.log 2>&1 \
		|| { tail -20 $(ECO3)/gds/gds.log; exit 1; }

eco3-views: $(foreach corner,$(VIEW_CORNERS),$(ECO3)/views/ponrx_$(corner).lib) \
	$(ECO3)/views/ponrx_func.sdc $(ECO3)/views/ponrx_shift.sdc $(ECO3)/views/ponrx_capture.sdc

$(ECO3)/views/ponrx_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(ECO3)/views
	grep -v '^set_driving_cell' $< > $@

$(ECO3)/views/ponrx_%.lib: $(ECO3)/eco/ponrx.odb $(ECO3)/views/ponrx_func_model.sdc flow/settings.tcl flow/wire_rc.tcl flow/views.tcl
	$(call view_stage,$*,$(ECO3))

$(ECO3)/views/ponrx_func.sdc $(ECO3)/views/ponrx_shift.sdc $(ECO3)/views/ponrx_capture.sdc: $(ECO3)/views/ponrx_%.sdc: \
		$(ECO3)/views/ponrx_typical.lib sdc/ponrx_%.sdc flow/settings.tcl flow/mode_sdc.tcl
	$(call mode_sdc_stage,$*,$(ECO3))

eco3-image: $(ECO3)/route/ponrx_routed.png

$(ECO3)/route/ponrx_routed.png: $(ECO3)/eco/ponrx.odb flow/routed_image.tcl
	@mkdir -p $(ECO3)/route
	FLOW_BUILD=$(ECO3) $(call image_stage,eco3/route,routed_image)

# The 2.1 hand-off's spare list is 2.0's with a last column that names the
# use of each spare that 2.1 wired in, and its chains are 2.0's.
$(ECO3)/place/spares.txt: $(R2)/place/spares.txt eco/eco3/spares_used.txt
	@mkdir -p $(@D)
	awk 'NR == FNR { if ($$0 !~ /^#/ && NF) use[$$1] = $$3 "," $$2; next } \
	    /^#/ { print $$0 ", use"; next } \
	    { print $$0, ($$1 in use) ? use[$$1] : "unused"; found += ($$1 in use) } \
	    END { if (found != length(use)) { print "spares_used.txt names a spare that 2.0 lacks" > "/dev/stderr"; exit 1 } }' \
	    eco/eco3/spares_used.txt $< > $@

$(ECO3)/place/scan_chains.txt: $(R2)/place/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Release 2.1 checks
# Every check of 2.0 on the 2.1 database, with 2.0's windows and chains,
# the 2.1 RTL where a check simulates RTL, the floorplan check with the
# spares that 2.1 has wired in and its negative runs, the rewired netlist
# against 2.0's, the start check's negative run, and the 2.1 benches.
ECO3_LAYOUT := ODB=$(ECO3)/eco/ponrx.odb DEF= NETLIST=$(ECO3)/eco/ponrx.v CHECK_BUILD=$(ECO3)/checks \
               SCAN_CHAINS=$(R2)/place/scan_chains.txt BALANCE_WINDOWS=$(R2_BALANCE_WINDOWS)

.PHONY: eco3-checks eco3-check-floorplan eco3-check-rewire eco3-check-floorplan-negative

# The spare rules must refuse 2.0's routed DEF with the 2.1 list (the listed
# spares drive nothing) and 2.1's DEF without the list (16 spare outputs
# connected).
eco3-check-floorplan-negative: $(ECO3)/eco/ponrx.odb
	@mkdir -p $(ECO3)/checks/negative
	@failed=""; \
	refused() { name=$$1; rule=$$2; shift 2; \
	    if $(call r2_script,$(ECO3)/checks/negative/$$name.log,flow/check_floorplan.tcl,LAYOUT_RELEASE=2.0 CHECK_ROUTED=1 env $$*); then \
	        echo "CHECK FAIL floorplan check passed $$name"; failed="$$failed $$name"; \
	    elif grep -q "^MISS $$rule " $(ECO3)/checks/negative/$$name.log; then \
	        echo "caught $$name: $$(grep -m 1 "^MISS $$rule " $(ECO3)/checks/negative/$$name.log)"; \
	    else echo "CHECK FAIL floorplan check failed $$name, but not on $$rule"; failed="$$failed $$name"; fi; }; \
	refused r2_with_list "spares used" CHECK_DEF=$(R2)/eco/ponrx.def SPARES_USED=eco/eco3/spares_used.txt; \
	refused eco3_without_list "spare outputs open" CHECK_DEF=$(ECO3)/eco/ponrx.def; \
	if [ -n "$$failed" ]; then exit 1; fi; \
	echo "CHECK PASS floorplan check negative runs of 2.1"

# Every pin of the 2.1 netlist on its 2.0 net but those that the fix moves,
# which must land where the change asks; it must refuse 2.0's own netlist.
eco3-check-rewire: $(ECO3)/eco/ponrx.odb
	@mkdir -p $(ECO3)/checks
	tclsh eco/eco3/check_rewire.tcl $(R2)/eco/ponrx.v $(ECO3)/eco/ponrx.v
	@if tclsh eco/eco3/check_rewire.tcl $(R2)/eco/ponrx.v $(R2)/eco/ponrx.v > $(ECO3)/checks/rewire_negative.log 2>&1; then \
	    echo "CHECK FAIL the rewire check passed release 2.0's netlist"; exit 1; fi
	@echo "CHECK PASS the rewire check refuses release 2.0's netlist"
eco3-check-floorplan: $(ECO3)/eco/ponrx.odb
	$(call r2_check_stage,../eco3/checks,flow/check_floorplan.tcl,LAYOUT_RELEASE=2.0 \
	    CHECK_DEF=$(ECO3)/eco/ponrx.def CHECK_ROUTED=1 SPARES_USED=eco/eco3/spares_used.txt)

eco3-checks: $(ECO3)/eco/ponrx.odb $(ECO3)/design.json
	@failed=""; \
	run() { name=$$1; shift; echo "== 2.1 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run own-checks own-checks $(ECO3_LAYOUT); \
	run scan-skew check-scan-skew $(ECO3_LAYOUT); \
	run floorplan eco3-check-floorplan; \
	run floorplan-negative eco3-check-floorplan-negative; \
	run rewire eco3-check-rewire; \
	run timestamp check-timestamp-layout TIMESTAMP_LAYOUT=$(ECO3)/timestamp_layout \
	    TIMESTAMP_LAYOUT_ODB=$(ECO3)/eco/ponrx.odb TIMESTAMP_LAYOUT_SPEF=$(ECO3)/eco/reports/ponrx.spef \
	    TIMESTAMP_RTL="$(call ECO3_RTL,$(TIMESTAMP_RTL))"; \
	run timestamp-rtl check-timestamp PARSER_BUILD=$(ECO3)/parser TIMESTAMP_RTL="$(call ECO3_RTL,$(TIMESTAMP_RTL))"; \
	run realign check-realign LANE_BUILD=$(ECO3)/lane LANE_SYNC="$(call ECO3_RTL,$(LANE_SYNC))" \
	    LANE_FRONT="$(call ECO3_RTL,$(LANE_FRONT))"; \
	run start-negative eco3-start-check-negative; \
	run eco3-bench eco3-bench; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 2.1 checks:$$failed"; exit 1; fi; \
	echo "CHECK PASS 2.1 checks"

# own checks
checks: check-realign check-timestamp check-timestamp-layout

# continuous integration
# Sign-off's function checks on the sources, the flow through placement with
# its floorplan check, equivalence of the placed netlist with the RTL and the
# early sign-off run on the placed design, then the lock, design and bench
# checks of release 1.1 on the patched sources, and the design check of
# release 1.2, whose sources and benches are release 1.1's. Release 2.0 then
# goes through placement with its floorplan, chain and spare check and that
# check's negative runs, its placed netlist is proved equal to release 1.1's
# RTL, and its early sign-off run is made on the placed DEF. Release 2.1's
# patches are applied, its design check runs, and its bench cases run in
# the simulator: the false offset stream failing on 1.1 and passing on 2.1,
# lock_held, and the lane and elastic buffer unit benches. Release 3.0's
# patch is applied and its sources synthesized, its layout goes through
# placement with the floorplan and chain checks, its placed netlist is
# proved equal to its RTL, its lock, design and early sign-off checks run,
# and its close bench runs in the simulator. Release 4.0's lock and design
# checks run. Release 4.1's patches are applied, its reset-domain crossing
# check runs, its layout goes through placement in 4.0's stages with the
# floorplan check, its placed netlist is proved equal to its RTL, and its
# lock, design and early sign-off checks run. Its lock split bench, its
# timestamp checks and the crossing check's negative run run in make
# r41-checks and make r41-negative.
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: checks ci
ci:
	signoff run signoff/ponrx.toml --only $(CI_CHECKS) --out build/signoff-ci
	$(MAKE) place-report check-floorplan
	$(MAKE) equivalence EQ_NETLIST=build/place/ponrx.v
	signoff run signoff/ponrx.toml --early build/place/ponrx.def --out build/signoff-early
	$(MAKE) eco1-tree
	signoff run signoff/ponrx_eco1.toml --only lock,design,bench --out build/signoff-ci-eco1
	signoff run signoff/ponrx_eco2.toml --only design --out build/signoff-ci-eco2
	$(MAKE) r2-place-report r2-check-floorplan r2-check-floorplan-negative
	$(MAKE) r2-equivalence
	signoff run signoff/ponrx_r2.toml --early build/r2/place/ponrx.def --out build/signoff-r2-early
	$(MAKE) eco3-tree
	signoff run signoff/ponrx_eco3.toml --only lock,design --out build/signoff-ci-eco3
	$(MAKE) eco3-bench ECO3_VERILATOR=0
	$(MAKE) r3-place-report r3-check-floorplan r3-check-floorplan-negative
	$(MAKE) r3-equivalence R3_EQ_STAGE=place
	signoff run signoff/ponrx_r3.toml --only lock,design --out build/signoff-ci-r3
	signoff run signoff/ponrx_r3.toml --early build/r3/place/ponrx.def --out build/signoff-r3-early
	$(MAKE) r3-close-bench
	signoff run signoff/ponrx_r4.toml --only lock,design --out build/signoff-ci-r4
	$(MAKE) r41-tree
	$(MAKE) reset-paths
	$(MAKE) r41-place
	$(R41_MAKE) r4-check-floorplan-negative
	$(MAKE) r41-equivalence R41_EQ_STAGE=place
	signoff run signoff/ponrx_r41.toml --only lock,design --out build/signoff-ci-r41
	signoff run signoff/ponrx_r41.toml --early build/r41/place/ponrx.def --out build/signoff-r41-early

# whole sign-off
# Releases 1.0 to 4.1 are built first: 1.0 through GDS and the hand-off
# views, the 1.1 and 1.2 ECOs on it, 2.0's new layout, the 2.1 metal fix
# on it, 3.0's new layout, 4.0's and 4.1's. Releases 1.0 to 2.1 keep the
# SIGNOFF PASS of run signoff-7, so make kept-verdicts and its negative runs
# go first, and the target stops there if a file that the sign-off command
# read for them in that run has changed since. The command then runs on
# 3.0, 4.0 and 4.1, seven threads a run and at most SIGNOFF_SLOTS runs at a
# time, in the background, while the project's own checks run on all eight
# databases, with 4.1's negative runs.
# make signoff-all runs the command on all eight configurations instead
# (about 6 h 45 min at two at a time).
# Two runs peaked at 35.5 GB of the machine's 47 GB (run signoff-4), and
# three at once ran out of memory (run eco-3), so two is the default. The
# recipe starts runs even under make -n, as any recipe that calls make.
# Memory is sampled every 15 s into build/signoff-memory.log (MB used and
# available). Each run's output is in build/signoff*.log. Only SIGNOFF PASS
# counts, not OPEN. Every step runs, and the target fails at the end if any
# of them failed.
SIGNOFF_SLOTS ?= 2
SIGNOFF_RUNS := ponrx_r3:signoff-r3 ponrx_r4:signoff-r4 ponrx_r41:signoff-r41
SIGNOFF_ALL_RUNS := ponrx:signoff ponrx_eco1:signoff-eco1 ponrx_r2:signoff-r2 ponrx_eco2:signoff-eco2 \
	ponrx_eco3:signoff-eco3 $(SIGNOFF_RUNS)

# sign-off runs and own checks
# $(1) lists the runs as configuration:output folder, $(2) the verdicts
# kept from an earlier run.
define signoff_runs
	@failed=""; \
	( while :; do echo "$$(date +%T) $$(free -m | awk '/^Mem:/ {print $$3, $$7}')"; sleep 15; done ) \
	    > build/signoff-memory.log 2>&1 & sampler=$$!; \
	( started=""; \
	  for run in $(1); do \
	      while :; do \
	          alive=0; for pid in $$started; do kill -0 $$pid 2>/dev/null && alive=$$((alive + 1)); done; \
	          [ $$alive -lt $(SIGNOFF_SLOTS) ] && break; sleep 20; \
	      done; \
	      echo "$$(date +%T) sign-off of $${run%%:*} starts"; \
	      signoff run signoff/$${run%%:*}.toml -j 7 --out build/$${run#*:} > build/$${run#*:}.log 2>&1 & started="$$started $$!"; \
	  done; \
	  wait ) & runs=$$!; \
	$(MAKE) checks own-checks CLOCK_MODES="$(CLOCK_MODES_1_1)" || failed="$$failed checks-1.0"; \
	$(MAKE) eco1-checks || failed="$$failed checks-1.1"; \
	$(MAKE) eco2-checks || failed="$$failed checks-1.2"; \
	$(MAKE) r2-checks || failed="$$failed checks-2.0"; \
	$(MAKE) eco3-checks || failed="$$failed checks-2.1"; \
	$(MAKE) r3-checks || failed="$$failed checks-3.0"; \
	$(MAKE) r4-checks || failed="$$failed checks-4.0"; \
	$(MAKE) r41-checks || failed="$$failed checks-4.1"; \
	$(MAKE) r41-negative || failed="$$failed negative-4.1"; \
	wait $$runs; \
	kill $$sampler; \
	for run in $(1); do \
	    cat build/$${run#*:}.log; \
	    grep -q '^SIGNOFF PASS' build/$${run#*:}.log || failed="$$failed $${run%%:*}-not-pass"; \
	done; \
	echo "make $@: verdicts $(2)"; \
	echo "make $@: sign-off run now on $(foreach run,$(1),$(firstword $(subst :, ,$(run))))"; \
	if [ -n "$$failed" ]; then echo "make $@ failed:$$failed"; exit 1; fi; \
	echo "make $@: every sign-off run passed, and every own check of the eight releases"
endef

.PHONY: signoff signoff-all
signoff: eco gds views eco1 eco2 r2 eco3 r3 r4 r41
	@$(MAKE) kept-verdicts || { echo "make signoff failed: the inputs of $(KEPT_VERDICT_CONFIGS) differ from run" \
	    "$(KEPT_VERDICT_RUN)'s (above), so their verdicts cannot be kept; make signoff-all runs them all"; exit 1; }
	@$(MAKE) kept-verdicts-negative || { echo "make signoff failed: the kept-verdict check missed a changed input"; exit 1; }
	$(call signoff_runs,$(SIGNOFF_RUNS),$(KEPT_VERDICT_SUMMARY))

signoff-all: eco gds views eco1 eco2 r2 eco3 r3 r4 r41
	$(call signoff_runs,$(SIGNOFF_ALL_RUNS),kept from an earlier run: none)

# kept verdicts
# Releases 1.0 to 2.1 keep the SIGNOFF PASS of run signoff-7 only while
# every file that the sign-off command reads for them, and its version, are
# as they were in that run. The list holds their sha256, with each
# configuration's rows of the pending lists and of runs/signoff.csv, which
# the command reads too. make kept-verdict-digests writes it only from a
# build whose routed DEFs are signoff-7's.
# A GDS file is digested with its dates cleared, because every write stamps
# them and a rebuilt GDS differs from signoff-7's in those bytes alone.
KEPT_VERDICT_RUN     := signoff-7
KEPT_VERDICT_CONFIGS := ponrx ponrx_eco1 ponrx_eco2 ponrx_r2 ponrx_eco3
KEPT_VERDICT_DEFS    := ponrx=c51749bc ponrx_eco1=569f3330 ponrx_eco2=ee271609 ponrx_r2=417c3074 ponrx_eco3=5f5acaf9
KEPT_VERDICT_LIST    := signoff/kept_verdicts.sha256
KEPT_VERDICT_SUMMARY  = kept from run $(KEPT_VERDICT_RUN) with identical inputs: $(KEPT_VERDICT_CONFIGS)
KEPT_VERDICTS_BUILD  ?= build/r4-inputs
INPUT_DIGESTS = $(PYTHON_EXE) signoff/scripts/input_digests.py \
	--tree $(ECO1)/design.json "$(ECO1_PATCHES)" \
	--tree $(ECO3)/design.json "$(ECO1_PATCHES) $(ECO3_PATCHES)" \
	--tree $(R3)/design.json "$(ECO1_PATCHES) $(ECO3_PATCHES) $(R3_PATCH)"

.PHONY: kept-verdict-digests kept-verdicts kept-verdicts-negative
kept-verdict-digests:
	$(INPUT_DIGESTS) --run $(KEPT_VERDICT_RUN) $(addprefix --def-prefix ,$(KEPT_VERDICT_DEFS)) \
	    --out $(KEPT_VERDICT_LIST) $(KEPT_VERDICT_CONFIGS:%=signoff/%.toml)

kept-verdicts:
	$(INPUT_DIGESTS) --check $(KEPT_VERDICT_LIST) $(KEPT_VERDICT_CONFIGS:%=signoff/%.toml)

# The check must fail on a copy of the functional SDC with a clock
# transition limit added, digested in place of the real one, and name that
# file in every configuration and nothing else. The list writer must stop
# on a key that it does not know and on a file that it cannot read, in
# copies of release 1.0's configuration.
KEPT_VERDICT_NEGATIVE := $(KEPT_VERDICTS_BUILD)/negative

# $(1) names the case, $(2) is the command, and $(3) matches the $(4) lines
# that must name the fault.
define kept_verdicts_caught
	@$(2) > $(KEPT_VERDICT_NEGATIVE)/$(1).log 2>&1; status=$$?; cat $(KEPT_VERDICT_NEGATIVE)/$(1).log; \
	named=$$(grep -c -E '$(3)' $(KEPT_VERDICT_NEGATIVE)/$(1).log); \
	other=$$(grep -E '^(DIFFERS|MISSING|NEW|NOT READ) ' $(KEPT_VERDICT_NEGATIVE)/$(1).log | grep -c -v -E '$(3)'); \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL' $(KEPT_VERDICT_NEGATIVE)/$(1).log \
	    && [ $$named -eq $(4) ] && [ $$other -eq 0 ]; then \
	    echo "CHECK PASS kept-verdicts negative run $(1): caught"; \
	else \
	    echo "CHECK FAIL kept-verdicts negative run $(1): exit $$status, $$named of $(4) lines naming it, $$other others"; \
	    exit 1; \
	fi
endef

KEPT_VERDICT_CHANGED_SDC = $(INPUT_DIGESTS) --check $(KEPT_VERDICT_LIST) \
	--substitute sdc/ponrx_func.sdc=$(KEPT_VERDICT_NEGATIVE)/ponrx_func.sdc $(KEPT_VERDICT_CONFIGS:%=signoff/%.toml)
KEPT_VERDICT_UNKNOWN_KEY = $(INPUT_DIGESTS) --out $(KEPT_VERDICT_NEGATIVE)/unknown_key.sha256 \
	$(KEPT_VERDICT_NEGATIVE)/unknown_key.toml
KEPT_VERDICT_MISSING_DEF = $(INPUT_DIGESTS) --out $(KEPT_VERDICT_NEGATIVE)/missing_def.sha256 \
	$(KEPT_VERDICT_NEGATIVE)/missing_def.toml

kept-verdicts-negative:
	rm -rf $(KEPT_VERDICT_NEGATIVE)
	mkdir -p $(KEPT_VERDICT_NEGATIVE)
	cp sdc/ponrx_func.sdc $(KEPT_VERDICT_NEGATIVE)/ponrx_func.sdc
	echo "set_max_transition -clock_path 0.150 [all_clocks]" >> $(KEPT_VERDICT_NEGATIVE)/ponrx_func.sdc
	cp signoff/ponrx.toml $(KEPT_VERDICT_NEGATIVE)/unknown_key.toml
	printf '\n[decks]\nown = "%s/own.drc"\n' $(KEPT_VERDICT_NEGATIVE) >> $(KEPT_VERDICT_NEGATIVE)/unknown_key.toml
	sed 's|^def = .*|def = "$(KEPT_VERDICT_NEGATIVE)/absent.def"|' signoff/ponrx.toml > $(KEPT_VERDICT_NEGATIVE)/missing_def.toml
	$(call kept_verdicts_caught,changed_sdc,$(KEPT_VERDICT_CHANGED_SDC),^DIFFERS [a-z0-9_]+ sdc/ponrx_func.sdc$$,$(words $(KEPT_VERDICT_CONFIGS)))
	$(call kept_verdicts_caught,unknown_key,$(KEPT_VERDICT_UNKNOWN_KEY),^CHECK FAIL input digests: key decks.own of,1)
	$(call kept_verdicts_caught,missing_def,$(KEPT_VERDICT_MISSING_DEF),^MISSING missing_def $(KEPT_VERDICT_NEGATIVE)/absent.def:,1)

# hand-off
# The views, the GDS and the own checks' reports of the routed database in
# one folder, with a manifest. The package is release 4.1's, with the chain
# list and spare cell list of its placement and the RTL timestamp reports of
# its sources. The reports are collected, not rerun, so run make r41-checks
# (or make signoff) first.
# Each mode's SDC is read in plain
# sta with the hand-off netlist, SPEF and Liberty, since the chip reads it
# there.
HANDOFF ?= build/handoff
HANDOFF_RUN ?= $(shell tail -n 1 runs/runs.csv | cut -d, -f1)
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_FILES := $(HANDOFF_BUILD)/gds/ponrx.gds $(HANDOFF_BUILD)/views/ponrx.lef $(HANDOFF_BUILD)/views/ponrx.v \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_BUILD)/views/ponrx_$(corner).lib $(HANDOFF_BUILD)/views/ponrx_$(corner).spef) \
	$(HANDOFF_BUILD)/views/ponrx_func.sdc $(HANDOFF_BUILD)/views/ponrx_shift.sdc $(HANDOFF_BUILD)/views/ponrx_capture.sdc \
	$(HANDOFF_BUILD)/place/spares.txt
HANDOFF_SCAN_CHAINS ?= $(HANDOFF_BUILD)/place/scan_chains.txt
HANDOFF_RTL_BUILD ?= $(R41)
HANDOFF_RTL_TREE ?= $(R41_TREE)
HANDOFF_TIMESTAMP_LOGS = $(filter-out %/negative.log %/verilator.log,$(wildcard $(HANDOFF_RTL_BUILD)/parser/timestamp/*.log)) \
	$(HANDOFF_BUILD)/timestamp_layout/summary.txt
STA ?= sta

.PHONY: handoff
handoff: r41 $(HANDOFF_BUILD)/place/spares.txt $(HANDOFF_BUILD)/place/scan_chains.txt trial-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp -p $(HANDOFF_FILES) $(HANDOFF)/
	$(PYTHON_EXE) flow/lef_check.py $(HANDOFF)/ponrx.lef --tech $(TECH_LEF) > $(HANDOFF)/lef_check.log 2>&1 \
	    || { cat $(HANDOFF)/lef_check.log; exit 1; }
	@grep '^CHECK' $(HANDOFF)/lef_check.log
	@for mode in func shift capture; do \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode $(STA) -no_splash -exit flow/handoff_sdc_check.tcl \
	        > $(HANDOFF)/sdc_check_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/sdc_check_$$mode.log; exit 1; }; \
	    grep '^CHECK' $(HANDOFF)/sdc_check_$$mode.log; \
	done
	tclsh flow/handoff_manifest.tcl dir $(HANDOFF) run $(HANDOFF_RUN) commit $(HANDOFF_COMMIT) \
	    views_log $(HANDOFF_BUILD)/views/views_typical.log clock_logs $(HANDOFF_BUILD)/checks/clocks \
	    gray_logs $(HANDOFF_BUILD)/checks/gray timestamp_logs "$(HANDOFF_TIMESTAMP_LOGS)" \
	    timestamp_sources "$(TIMESTAMP_TB) $(patsubst rtl/%,$(HANDOFF_RTL_TREE)/rtl/%,$(TIMESTAMP_RTL) rtl/ponrx.v)" \
	    scan_chains $(HANDOFF_SCAN_CHAINS)

# LEF abstract check
# The view session keeps the writer's own abstract, with every layer blocked
# over the pins, as ponrx_abstract.lef. The negative run must see the check
# fail on it for the covered supply pins, and on a copy of the hand-off LEF
# whose signal pin layers are blocked over the whole outline again (the form
# of release 1.1) for the covered signal pins alone.
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: check-lef check-lef-negative
lef: check-lef

check-lef: $(HANDOFF_VIEWS)/ponrx_typical.lib
	$(PYTHON_EXE) flow/lef_check.py $(HANDOFF_VIEWS)/ponrx.lef --tech $(TECH_LEF) > $(HANDOFF_VIEWS)/lef_check.log 2>&1; \
	    status=$$?; cat $(HANDOFF_VIEWS)/lef_check.log; exit $$status

# Every OBS layer but TopMetal1 goes back to one rectangle over the outline.
$(LEF_NEGATIVE)/ponrx_uncut.lef: $(HANDOFF_VIEWS)/ponrx_typical.lib
	@mkdir -p $(@D)
	awk '/^ *SIZE / { outline = "     RECT  0 0 " $$2 " " $$4 " ;" } \
	    /^ *OBS *$$/ { obs = 1 } \
	    obs && /^ *LAYER / { blocked = ($$2 != "TopMetal1"); print; if (blocked) print outline; next } \
	    obs && blocked && /^ *RECT / { next } \
	    /^ *END *$$/ { obs = 0 } \
	    { print }' $(HANDOFF_VIEWS)/ponrx.lef > $@

define lef_check_negative
	@if $(PYTHON_EXE) flow/lef_check.py $(2) --tech $(TECH_LEF) > $(LEF_NEGATIVE)/$(1).log 2>&1; then \
	    cat $(LEF_NEGATIVE)/$(1).log; echo "CHECK FAIL LEF check negative run $(1): $(2) passed"; exit 1; \
	fi
	@cat $(LEF_NEGATIVE)/$(1).log
	@grep -q '^MISS [0-9]* $(3) pin shapes lie under the' $(LEF_NEGATIVE)/$(1).log \
	    || { echo "CHECK FAIL LEF check negative run $(1): it failed without finding the covered $(3) pins"; exit 1; }
	@! grep '^MISS' $(LEF_NEGATIVE)/$(1).log | grep -v -E '$(4)' \
	    || { echo "CHECK FAIL LEF check negative run $(1): it failed for another reason as well"; exit 1; }
	@echo "CHECK PASS LEF check negative run $(1): the check rejects $(2)"
endef

check-lef-negative: $(HANDOFF_VIEWS)/ponrx_typical.lib $(LEF_NEGATIVE)/ponrx_uncut.lef
	$(call lef_check_negative,abstract,$(HANDOFF_VIEWS)/ponrx_abstract.lef,supply,pin shapes lie under the)
	$(call lef_check_negative,uncut,$(LEF_NEGATIVE)/ponrx_uncut.lef,signal,signal pin shapes lie under the)


# Release 4.1 timestamp checks
# The RTL check with ideal clocks, the check on 4.1's routed layout, the
# parser's unit testbench with the early bit, and their negative runs. The
# same checks on release 3.0's RTL give its figures under the launch window
# reading, on the 4.0 layout's latencies.
R41_CHECK_BUILD    ?= $(R41)/checks
R41_LAYOUT_ODB     ?= $(R41)/eco/ponrx.odb
R41_LAYOUT_SPEF    ?= $(R41)/eco/reports/ponrx.spef
R41_R4_LAYOUT       = TIMESTAMP_LAYOUT_ODB=$(R4)/eco/ponrx.odb TIMESTAMP_LAYOUT_SPEF=$(R4)/eco/reports/ponrx.spef
R41_TIMESTAMP_TB   := $(R41_CHECK_BUILD)/timestamp/timestamp_tb.sv
R41_TIMESTAMP_RTL   = $(call R41_RTL,$(TIMESTAMP_RTL)) $(R41_TREE)/rtl/ponrx_clock_gate.v tests/regs/sg13g2_slgcp_1.sv
R41_TIMESTAMP       = TIMESTAMP_TB=$(R41_TIMESTAMP_TB) TIMESTAMP_RTL="$(R41_TIMESTAMP_RTL)" \
                      TIMESTAMP_TOP=$(R41_TREE)/rtl/ponrx.v
R3_TIMESTAMP        = TIMESTAMP_TB=$(R3_TIMESTAMP_TB) TIMESTAMP_RTL="$(R3_TIMESTAMP_RTL)" \
                      TIMESTAMP_TOP=$(R3_TREE)/rtl/ponrx.v
R41_LAYOUT_INPUTS   = TIMESTAMP_LAYOUT_ODB=$(R41_LAYOUT_ODB) TIMESTAMP_LAYOUT_SPEF=$(R41_LAYOUT_SPEF)

$(R41_TIMESTAMP_TB): tests/timestamp/timestamp_tb.sv
	@mkdir -p $(@D)
	sed 's/^\( *\)) u_elastic_buf ($$/&\n\1    .test_enable (1'"'"'b0),/' $< > $@
	grep -q "test_enable (1'b0)" $@

.PHONY: r41-timestamp r41-timestamp-layout r41-timestamp-negative r41-timestamp-r3 r41-parser

r41-timestamp: $(R41)/design.json $(R41_TIMESTAMP_TB)
	$(MAKE) --no-print-directory check-timestamp PARSER_BUILD=$(R41)/parser $(R41_TIMESTAMP)

r41-timestamp-layout: $(R41)/design.json $(R41_TIMESTAMP_TB)
	$(MAKE) --no-print-directory check-timestamp-layout TIMESTAMP_LAYOUT=$(R41)/timestamp_layout \
	    $(R41_LAYOUT_INPUTS) $(R41_TIMESTAMP)

r41-parser: $(R41)/design.json
	$(MAKE) --no-print-directory test-parser-poppy test-parser-verilator test-parser-negative \
	    PARSER_BUILD=$(R41)/parser PARSER_RTL=$(call R41_RTL,$(PARSER_RTL)) PARSER_DEFINES=+define+ENTRY_BITS=12

# The stamp one core cycle late, which the capture reading passes, TS_OFFSET
# three cycles off, core_clk 5 ns late on the layout, and release 3.0's RTL
# on release 4.0's latencies, which the capture reading passes, must each
# fail.
r41-timestamp-negative: $(R41)/design.json $(R41_TIMESTAMP_TB) $(R3)/design.json $(R3_TIMESTAMP_TB)
	@failed=""; \
	run() { name=$$1; shift; echo "== 4.1 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run reading check-timestamp-reading-negative PARSER_BUILD=$(R41)/parser $(R41_TIMESTAMP); \
	run offset check-timestamp-negative PARSER_BUILD=$(R41)/parser $(R41_TIMESTAMP); \
	run late-core-clk check-timestamp-layout-negative TIMESTAMP_LAYOUT=$(R41)/timestamp_layout \
	    $(R41_LAYOUT_INPUTS) $(R41_TIMESTAMP); \
	run r3-layout check-timestamp-layout-reading-negative TIMESTAMP_LAYOUT=$(R41)/r3_timestamp_layout \
	    $(R41_R4_LAYOUT) $(R3_TIMESTAMP); \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 4.1 timestamp negative runs:$$failed"; exit 1; fi; \
	echo "CHECK PASS 4.1 timestamp negative runs"

# Release 3.0's RTL under the launch window reading, with ideal clocks and
# with release 4.0's latencies. The figures are findings, so both runs are
# reported and the target fails if either misses.
r41-timestamp-r3: $(R3)/design.json $(R3_TIMESTAMP_TB)
	@failed=""; \
	run() { name=$$1; shift; echo "== 3.0 $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	run timestamp-rtl check-timestamp PARSER_BUILD=$(R41)/r3_parser $(R3_TIMESTAMP); \
	run timestamp-layout check-timestamp-layout TIMESTAMP_LAYOUT=$(R41)/r3_timestamp_layout \
	    $(R41_R4_LAYOUT) $(R3_TIMESTAMP); \
	if [ -n "$$failed" ]; then echo "CHECK FAIL 3.0 under the launch window reading:$$failed"; exit 1; fi; \
	echo "CHECK PASS 3.0 under the launch window reading"
