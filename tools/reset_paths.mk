# Reset-domain crossings of a source tree's RTL
# RESET_PATHS_FILES names the tree's file list. The default is release 4.1's
# tree, and `make reset-paths RESET_PATHS_FILES=build/r3/rtl.f` runs the same
# check on release 3.0's.

RESET_PATHS_FILES ?= build/r41/rtl.f
RESET_PATHS_LIST  ?= tests/reset/crossings.toml
RESET_PATHS_BUILD ?= build/reset_paths/$(notdir $(patsubst %/,%,$(dir $(RESET_PATHS_FILES))))
RESET_PATHS_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_PATHS       = python3 tests/reset/reset_paths.py --list $(RESET_PATHS_LIST) \
                    --liberty $(RESET_PATHS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    --liberty $(RESET_PATHS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                    --liberty $(RESET_PATHS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: reset-paths reset-paths-negative

reset-paths:
	$(RESET_PATHS) --files $(RESET_PATHS_FILES) --build $(RESET_PATHS_BUILD)

# Release 3.0's tree must fail on the lane's wr_valid into the write pointer
# and the slot clock gates of every lane, on the bridge's write data enable
# and on the context's host read data, and on nothing that stops the run.
RESET_PATHS_NEGATIVE := build/reset_paths/negative

reset-paths-negative: $(R3)/design.json
	@mkdir -p $(RESET_PATHS_NEGATIVE)
	@$(RESET_PATHS) --files $(R3)/rtl.f --build $(RESET_PATHS_NEGATIVE) > $(RESET_PATHS_NEGATIVE)/check.log 2>&1; \
	    status=$$?; cat $(RESET_PATHS_NEGATIVE)/check.log; missing=0; \
	    for lane in 0 1 2 3; do \
	        for end in "u_elastic_buf.wr_pos  (enable)" "u_elastic_buf.g_slot_gate\[[0-9]*\].u_gate  (clock gate)"; do \
	            grep -q "^FAIL mended path still present  rx_lock\[$$lane\]  g_lane\[$$lane\].u_lane_rx.wr_valid -> g_lane\[$$lane\].$$end" \
	                $(RESET_PATHS_NEGATIVE)/check.log || { echo "missing: lane $$lane $$end"; missing=1; }; \
	        done; \
	    done; \
	    for path in "FAIL unlisted  hrst_n  u_ahb_regs.request -> u_ahb_regs.request_wdata  (enable)" \
	        "FAIL mended path still present  core_rst_n  u_queue_mgr.u_context.host_rdata -> u_ahb_regs.response_data"; do \
	        grep -q "^$$path" $(RESET_PATHS_NEGATIVE)/check.log || { echo "missing: $$path"; missing=1; }; \
	    done; \
	    if [ $$status -eq 1 ] && [ $$missing -eq 0 ] \
	        && grep -q '^CHECK FAIL reset-paths: [0-9]* of [0-9]* crossings unlisted or unmended' $(RESET_PATHS_NEGATIVE)/check.log; then \
	        echo "CHECK PASS reset-paths-negative: release 3.0 fails on wr_valid into the write pointer and slot gates of every lane, the bridge's write data and the context's read data"; \
	    else echo "CHECK FAIL reset-paths-negative: release 3.0 did not fail on every path that 4.1 mends"; exit 1; fi
