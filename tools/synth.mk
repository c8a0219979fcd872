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
# $(1) folder, $(2) netlist, $(3) synthesis stages, $(4) RTL files
define eqcheck_job
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top ponrx $(if $(EB_DEPTH),-G EB_DEPTH=$(EB_DEPTH)) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s+(\[7:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	sed 's|@KIT@|$(KIT_REF)|g' tools/eqcheck.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml
endef

EQ_NETLIST ?= $(SYNTH_DIR)/ponrx.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR := build/eqcheck

eqcheck: $(EQ_NETLIST)
	$(call eqcheck_job,$(EQ_DIR),$(EQ_NETLIST),$(EQ_STAGES),$(RTL_FILES))

# Release 2.0's placed netlist against release 1.1's RTL, with the stages of
# 1.1's synthesis. The job holds scan_en low, so the lockup latches and the
# spare cells drive nothing that is compared.
R2_EQ_DIR := build/r2/eqcheck

.PHONY: r2-eqcheck r2-equivalence
r2-eqcheck: build/r2/place/ponrx.odb $(ECO1)/synth/ponrx.v
	$(call eqcheck_job,$(R2_EQ_DIR),build/r2/place/ponrx.v,$(ECO1)/synth/stages,$$(cat $(ECO1)/rtl.f))

# neutral name for the rest of the repository
.PHONY: equivalence
equivalence: eqcheck
r2-equivalence: r2-eqcheck

# The 2.1 sources, synthesized as release 1.0 was. The netlist is the
# reference of the 2.1 ECO's equivalence check, not an input of its layout.
.PHONY: eco3-synth
eco3-synth: $(ECO3)/synth/ponrx.v

$(ECO3)/synth/ponrx.v: tools/synth.tcl sdc/ponrx_func.sdc $(ECO3)/design.json
	mkdir -p $(ECO3)/synth
	gatesyn --run-record $(ECO3)/synth/run.json tools/synth.tcl out=$(ECO3)/synth list=$(ECO3)/rtl.f \
		> $(ECO3)/synth/synth.log 2>&1 || { grep -E 'ERROR|SDC-' $(ECO3)/synth/synth.log; rm -f $@; exit 1; }
	cat $(ECO3)/synth/reports/counts.txt

# Release 2.1's routed netlist against its RTL, with the stages of its own
# synthesis, before the sign-off run.
ECO3_EQ_DIR := build/eco3/eqcheck

.PHONY: eco3-eqcheck eco3-equivalence
eco3-eqcheck: $(ECO3)/eco/ponrx.odb $(ECO3)/synth/ponrx.v
	$(call eqcheck_job,$(ECO3_EQ_DIR),$(ECO3)/eco/ponrx.v,$(ECO3)/synth/stages,$$(cat $(ECO3)/rtl.f))

eco3-equivalence: eco3-eqcheck

# The 3.0 sources, synthesized as release 1.0 was. Unlike the ECO
# netlists, this one is the input of release 3.0's layout.
.PHONY: r3-synth r3-eqcheck r3-equivalence
r3-synth: $(R3)/synth/ponrx.v

$(R3)/synth/ponrx.v: tools/synth.tcl sdc/ponrx_func.sdc $(R3)/design.json
	mkdir -p $(R3)/synth
	gatesyn --run-record $(R3)/synth/run.json tools/synth.tcl out=$(R3)/synth list=$(R3)/rtl.f \
		> $(R3)/synth/synth.log 2>&1 || { grep -E 'ERROR|SDC-' $(R3)/synth/synth.log; rm -f $@; exit 1; }
	cat $(R3)/synth/reports/counts.txt

# Release 3.0's placed and routed netlists against its RTL, with the stages
# of its synthesis. R3_EQ_STAGE names the database (place or eco).
R3_EQ_STAGE ?= eco
R3_EQ_DIR   := build/r3/eqcheck_$(R3_EQ_STAGE)

r3-eqcheck: $(R3)/$(R3_EQ_STAGE)/ponrx.odb $(R3)/synth/ponrx.v
	$(call eqcheck_job,$(R3_EQ_DIR),$(R3)/$(R3_EQ_STAGE)/ponrx.v,$(R3)/synth/stages,$$(cat $(R3)/rtl.f))

r3-equivalence: r3-eqcheck

# Release 4.0's placed and routed netlists against release 3.0's RTL, with
# the stages of 3.0's synthesis, which 4.0 lays out unchanged. R4_EQ_STAGE
# names the database (place or eco).
R4_EQ_STAGE ?= eco
R4_EQ_DIR   := build/r4/eqcheck_$(R4_EQ_STAGE)

.PHONY: r4-eqcheck r4-equivalence
r4-eqcheck: $(R4)/$(R4_EQ_STAGE)/ponrx.odb $(R3)/synth/ponrx.v
	$(call eqcheck_job,$(R4_EQ_DIR),$(R4)/$(R4_EQ_STAGE)/ponrx.v,$(R3)/synth/stages,$$(cat $(R3)/rtl.f))

r4-equivalence: r4-eqcheck

# The 4.1 sources, synthesized as release 3.0's were
.PHONY: r41-synth r41-eqcheck r41-equivalence
r41-synth: $(R41)/synth/ponrx.v

$(R41)/synth/ponrx.v: tools/synth.tcl sdc/ponrx_func.sdc $(R41)/design.json
	mkdir -p $(R41)/synth
	gatesyn --run-record $(R41)/synth/run.json tools/synth.tcl out=$(R41)/synth list=$(R41)/rtl.f \
		> $(R41)/synth/synth.log 2>&1 || { grep -E 'ERROR|SDC-' $(R41)/synth/synth.log; rm -f $@; exit 1; }
	cat $(R41)/synth/reports/counts.txt

# Release 4.1's placed and routed netlists against its RTL, with the stages
# of its synthesis. R41_EQ_STAGE names the database (place or eco).
R41_EQ_STAGE ?= eco
R41_EQ_DIR   := build/r41/eqcheck_$(R41_EQ_STAGE)

r41-eqcheck: $(R41)/$(R41_EQ_STAGE)/ponrx.odb $(R41)/synth/ponrx.v
	$(call eqcheck_job,$(R41_EQ_DIR),$(R41)/$(R41_EQ_STAGE)/ponrx.v,$(R41)/synth/stages,$$(cat $(R41)/rtl.f))

r41-equivalence: r41-eqcheck
