# synthesis and equivalence

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

RTL_FILES := $(shell cat flow/rtl.f)
# EB_DEPTH is empty for the RTL's own depth, or names a trial depth.
EB_DEPTH ?=
SYNTH_DIR ?= build/synth

.PHONY: synth synth-timing eqcheck

synth: $(SYNTH_DIR)/ponrx.v

# The run record makes a failed constraint command end the run with an error.
$(SYNTH_DIR)/ponrx.v: tools/synth.tcl flow/rtl.f sdc/ponrx_func.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl out=$(SYNTH_DIR) $(if $(EB_DEPTH),eb_depth=$(EB_DEPTH)) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { grep -E 'ERROR|SDC-' $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/reports/counts.txt

# The 1.1 sources, synthesized as release 1.0 was. The netlist is the
# reference of the ECO's equivalence check, not an input of its layout.
.PHONY: eco1-synth
eco1-synth: $(ECO1)/synth/ponrx.v

$(ECO1)/synth/ponrx.v: tools/synth.tcl sdc/ponrx_func.sdc $(ECO1)/design.json
	mkdir -p $(ECO1)/synth
	gatesyn --run-record $(ECO1)/synth/run.json tools/synth.tcl out=$(ECO1)/synth list=$(ECO1)/rtl.f \
		> $(ECO1)/synth/synth.log 2>&1 || { grep -E 'ERROR|SDC-' $(ECO1)/synth/synth.log; rm -f $@; exit 1; }
	cat $(ECO1)/synth/reports/counts.txt

# slow-corner timing with ideal clocks, before placement
synth-timing: $(SYNTH_DIR)/ponrx.v
	NETLIST=$(SYNTH_DIR)/ponrx.v sta -no_init -exit flow/synth_timing.tcl > $(SYNTH_DIR)/reports/timing.txt 2>&1
	grep -A3 '^Endpoint' $(SYNTH_DIR)/reports/timing.txt | grep -E 'MET|VIOLATED' | head -8

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. The job lets
# an x of the RTL take any value, because the REPORT output reads past the end
# of its record for a beat number that never occurs (ref.findings lists it).
EQ_NETLIST ?= $(SYNTH_DIR)/ponrx.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR := build/eqcheck

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top ponrx $(if $(EB_DEPTH),-G EB_DEPTH=$(EB_DEPTH)) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s+(\[7:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed 's|@KIT@|$(KIT_REF)|g' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml

# neutral name for the rest of the repository
.PHONY: equivalence
equivalence: eqcheck
