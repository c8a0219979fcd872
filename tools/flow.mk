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

# laypnr draws no picture, so the viewer renders the placed DEF offscreen.
define image_stage
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_init -exit flow/placed_image.tcl > build/place/placed_image.log 2>&1 \
		|| { tail -20 build/place/placed_image.log; exit 1; }
endef
