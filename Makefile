# ponrx build

NETLIST ?= build/synth/ponrx.v
FUNC_SDC ?= sdc/ponrx_func.sdc
export NETLIST FUNC_SDC

.PHONY: all floorplan scan pdn place place-report check-floorplan placed-image FORCE
.DELETE_ON_ERROR:

all: place-report check-floorplan

include tools/*.mk

# Stage stamps
# Each stage reruns when the content of an input changes, not its date. The
# stamp holds the inputs' hashes and is rewritten only when one differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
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
		flow/scan_stitch.tcl flow/clock_domains.tcl FORCE
	$(stamp)

build/place/ponrx.odb: build/place/inputs.sha256
	$(call pnr_stage,place,place)
	$(call sdc_match_check,place,place)

# placement report
place-report: build/place/reports/summary.txt

build/place/report.sha256: build/place/ponrx.odb $(FUNC_SDC) flow/settings.tcl flow/report_place.tcl FORCE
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
	$(image_stage)

# own checks
checks: check-realign check-timestamp

# continuous integration
# Sign-off's function checks on the sources, the flow through placement with
# its floorplan check, equivalence of the placed netlist with the RTL and the
# early sign-off run on the placed design.
CI_CHECKS ?= lock,design,bench,mutants

.PHONY: checks ci
ci:
	signoff run signoff/ponrx.toml --only $(CI_CHECKS) --out build/signoff-ci
	$(MAKE) place-report check-floorplan
	$(MAKE) eqcheck EQ_NETLIST=build/place/ponrx.v
	signoff run signoff/ponrx.toml --early build/place/ponrx.def --out build/signoff-early
