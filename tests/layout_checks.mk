# Layout checks on the flow's designs, included by the Makefile. Each keeps its whole log in build/layout_checks and
# prints only its own lines.
LAYOUT_CHECKS = build/layout_checks
LAYOUT_CHECK_RUN = openroad -no_init -no_splash -threads 2 -exit
LAYOUT_CHECK_LINES = grep -v '^\[INFO \|^\[WARNING ORD-2056\]\|^  '
SLICE_DEF ?= $(RESULTS)/final.def
SLICE_SITES ?= $(RESULTS)/5_place_slices.txt
CLOCK_DEF ?= $(RESULTS)/6_cts.def

.PHONY: check-slices check-clock check-clock-routed

# Slice bits on the routed design against the sites that placement assigned
check-slices:
	@mkdir -p $(LAYOUT_CHECKS)
	@SLICE_DEF=$(SLICE_DEF) SLICE_SITES=$(SLICE_SITES) $(LAYOUT_CHECK_RUN) tests/check_slices.tcl \
	    > $(LAYOUT_CHECKS)/check_slices.log 2>&1; status=$$?; \
	    $(LAYOUT_CHECK_LINES) $(LAYOUT_CHECKS)/check_slices.log; exit $$status

# Clock insertion delay and skew at one corner: $(1) the corner, $(2) the log's name, $(3) settings for the run
define clock_check
	CLOCK_CORNER=$(1) $(3) $(LAYOUT_CHECK_RUN) tests/check_clock.tcl > $(LAYOUT_CHECKS)/$(2)_$(1).log 2>&1 || status=1; \
	    $(LAYOUT_CHECK_LINES) $(LAYOUT_CHECKS)/$(2)_$(1).log
endef

# After the clock tree on estimated wires, at the slow and then the fast corner
check-clock:
	@mkdir -p $(LAYOUT_CHECKS)
	@status=0; \
	    $(call clock_check,slow,check_clock,CLOCK_DEF=$(CLOCK_DEF)); \
	    $(call clock_check,fast,check_clock,CLOCK_DEF=$(CLOCK_DEF)); \
	    exit $$status

# The routed design, extracted once for both corners
check-clock-routed:
	@mkdir -p $(LAYOUT_CHECKS)
	@status=0; \
	    $(call clock_check,slow,check_clock_routed,CLOCK_DEF=$(RESULTS)/final.def CLOCK_EXTRACT=$(LAYOUT_CHECKS)/final.spef); \
	    $(call clock_check,fast,check_clock_routed,CLOCK_DEF=$(RESULTS)/final.def CLOCK_SPEF=$(LAYOUT_CHECKS)/final.spef); \
	    exit $$status
