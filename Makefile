# HOMER-AME build
SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk
include tools/tools.mk
include tests/checks.mk
include tests/layout_checks.mk
include tests/equivalence.mk
include eco/eco.mk
include eco/eco2/eco2.mk

PYTHON_EXE ?= python3

RESULTS = build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export DESIGN LANES THREADS PLATFORM_DIR RESULTS RTL_FILES SDC_FUNC SDC_SHIFT PLACE_UTILIZATION_MAX PICTURE_WIDTH
export $(FLOW_SETTINGS) $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) \
    $(CTS_SETTINGS) $(ROUTE_SETTINGS)

.PHONY: synth floorplan scan pdn place cts route final gds check-floorplan check-route power-sources grid-study handoff picture clean FORCE \
    ci model-test fpu-check reference-check bench early signoff

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
scan: $(RESULTS)/3_scan.odb
pdn: $(RESULTS)/4_pdn.odb
place: $(RESULTS)/5_place.odb
cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/7_route.odb
final: $(RESULTS)/final.def
gds: $(RESULTS)/final.gds

# A stage's input sum holds the tools' versions, its settings and the content of its inputs. It is rewritten only when
# that changes, so a stage reruns on a change of content and not on a new time stamp.
define input_sum
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; $(foreach name,$(2),echo '$(name) = $($(name))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(RESULTS)/1_synth.sum: FORCE
	$(call input_sum,$(RTL_FILES) tools/synth.tcl $(SDC_FUNC),$(FLOW_SETTINGS) $(SYNTH_SETTINGS) RTL_FILES)

$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.sum
	$(SYNTH_RUN) > $(RESULTS)/1_synth.log 2>&1 || { tail -20 $(RESULTS)/1_synth.log; exit 1; }

# Floorplan
$(RESULTS)/2_floorplan.sum: $(RESULTS)/1_synth.v FORCE
	$(call input_sum,$< flow/floorplan.tcl $(SDC_FUNC),$(FLOW_SETTINGS) $(FLOORPLAN_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.sum
	$(FLOORPLAN_RUN) -log $(RESULTS)/2_floorplan.log flow/floorplan.tcl > /dev/null

# Scan flip-flops
$(RESULTS)/3_scan.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call input_sum,$< flow/scan.tcl,$(FLOW_SETTINGS) $(SCAN_SETTINGS))

$(RESULTS)/3_scan.odb: $(RESULTS)/3_scan.sum
	$(SCAN_RUN) -log $(RESULTS)/3_scan.log flow/scan.tcl > /dev/null

# Power grid
$(RESULTS)/4_pdn.sum: $(RESULTS)/3_scan.odb FORCE
	$(call input_sum,$< flow/pdn.tcl,$(FLOW_SETTINGS) $(PDN_SETTINGS))

$(RESULTS)/4_pdn.odb: $(RESULTS)/4_pdn.sum
	$(PDN_RUN) -log $(RESULTS)/4_pdn.log flow/pdn.tcl > /dev/null

# Placement and scan stitching
$(RESULTS)/5_place.sum: $(RESULTS)/4_pdn.odb FORCE
	$(call input_sum,$< flow/place.tcl flow/scan_enable_budget.tcl flow/scan_enable_tree.tcl flow/slices.tcl flow/scan_stitch.tcl $(SDC_FUNC) $(ESTIMATE_HOOK),$(FLOW_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS))

$(RESULTS)/5_place.odb: $(RESULTS)/5_place.sum
	$(PLACE_RUN) -log $(RESULTS)/5_place.log flow/place.tcl > /dev/null

# Clock tree and repair
$(RESULTS)/6_cts.sum: $(RESULTS)/5_place.odb FORCE
	$(call input_sum,$< flow/cts.tcl flow/scan_enable_budget.tcl $(SDC_FUNC) $(ESTIMATE_HOOK),$(FLOW_SETTINGS) $(CTS_SETTINGS))

$(RESULTS)/6_cts.odb: $(RESULTS)/6_cts.sum
	$(CTS_RUN) -log $(RESULTS)/6_cts.log flow/cts.tcl > /dev/null

# Routing
$(RESULTS)/7_route.sum: $(RESULTS)/6_cts.odb FORCE
	$(call input_sum,$< flow/route.tcl flow/scan_enable_budget.tcl $(SDC_FUNC) $(ESTIMATE_HOOK) $(ROUTED_REPAIR_HOOK),$(FLOW_SETTINGS) $(ROUTE_SETTINGS))

$(RESULTS)/7_route.odb: $(RESULTS)/7_route.sum
	$(ROUTE_RUN) -log $(RESULTS)/7_route.log flow/route.tcl > /dev/null

# Final views and reports
$(RESULTS)/final.sum: $(RESULTS)/7_route.odb FORCE
	$(call input_sum,$< flow/final.tcl $(SDC_FUNC),$(FLOW_SETTINGS) FILL_CELLS)

$(RESULTS)/final.def: $(RESULTS)/final.sum
	$(FINAL_RUN) -log $(RESULTS)/8_final.log flow/final.tcl > /dev/null

# GDS, merged by KLayout from the DEF and the cells' own layouts
$(RESULTS)/gds.sum: $(RESULTS)/final.def FORCE
	$(call input_sum,$< flow/gds.py,$(FLOW_SETTINGS) PLATFORM_DIR)

$(RESULTS)/final.gds: $(RESULTS)/gds.sum
	GDS_DEF=$(RESULTS)/final.def GDS_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py > $(RESULTS)/9_gds.log 2>&1

# Pictures of the placed and the routed layout, drawn by OpenROAD, which can read the DEF but not the placer's database
picture: doc/layout_placed.png doc/layout_routed.png

doc/layout_placed.png: $(RESULTS)/5_place.odb flow/picture.tcl
	PICTURE_DEF=$(RESULTS)/5_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1

doc/layout_routed.png: $(RESULTS)/final.def flow/picture.tcl
	PICTURE_DEF=$(RESULTS)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1

# Hand-off views: GDS, abstract LEF, netlist, constraints, pin order, slice script, and SPEF and a timing model at
# each corner. The kit's extraction rules for OpenROAD are nominal alone, so the extractor scales the slow and fast
# corner by the factors below (resistance, coupling and ground capacitance), the median ratios of the kit's maximum
# and minimum rules to its nominal ones. Each mode's constraints are written by the timer on these views, so that
# they stand alone.
HANDOFF_DIR = build/handoff
HANDOFF_SDC = $(HANDOFF_DIR)/$(DESIGN)_model.sdc
HANDOFF_RC_SLOW = 1.17 1.11 1.15
HANDOFF_RC_FAST = 0.83 0.89 0.85
HANDOFF_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

handoff: $(RESULTS)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(RESULTS)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp flow/slices.tcl $(HANDOFF_DIR)/$(DESIGN)_slices.tcl
	PIN_ORDER_FILE=$(HANDOFF_DIR)/$(DESIGN)_pins.csv $(HANDOFF_RUN) flow/pin_order.tcl > $(HANDOFF_DIR)/pin_order.log 2>&1
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RC_SLOW='$(HANDOFF_RC_SLOW)' HANDOFF_RC_FAST='$(HANDOFF_RC_FAST)' \
	    $(HANDOFF_RUN) flow/extract.tcl > $(HANDOFF_DIR)/extract.log 2>&1
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=func HANDOFF_MODE_SDC=$(SDC_FUNC) HANDOFF_MODEL_SDC=$(HANDOFF_SDC) \
	    $(HANDOFF_RUN) flow/handoff_constraints.tcl > $(HANDOFF_DIR)/constraints_func.log 2>&1
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=shift HANDOFF_MODE_SDC=$(SDC_SHIFT) \
	    $(HANDOFF_RUN) flow/handoff_constraints.tcl > $(HANDOFF_DIR)/constraints_shift.log 2>&1
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_CORNER=slow HANDOFF_CELL_LIB=$(CELL_SLOW_LIB) \
	    HANDOFF_SRAM_LIB=$(SRAM_SLOW_LIB) $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_slow.log 2>&1
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_CORNER=fast HANDOFF_CELL_LIB=$(CELL_FAST_LIB) \
	    HANDOFF_SRAM_LIB=$(SRAM_FAST_LIB) $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_fast.log 2>&1
	grep -h '^mean arrival\|^constraints\|^model' $(HANDOFF_DIR)/constraints_*.log $(HANDOFF_DIR)/handoff_*.log
	ls $(HANDOFF_DIR)

# Hand-off checks on the views in HANDOFF_DIR, each with its whole log in HANDOFF_CHECKS. ABSTRACT_FAULT,
# TIMING_FAULT and CONSTRAINTS_FAULT spoil a copy of a view, which must fail.
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
ABSTRACT_FAULT ?=
TIMING_FAULT ?=
# Flat timing takes the constraints' derates, and the model, whose arcs already hold them, is timed without. Both
# are timed at an ideal input edge, where the model's scalar setup and hold arcs were taken, so those agree to the
# Liberty's rounding (10 fs, twice). Clock-to-output is compared on the side that the chip times with each model, max
# at slow and min at fast, and is interpolated at the 10 fF port load between table points of 1 and 23.4 fF. The
# tables' curvature bounds that error by 2.2 ps (slow) and 1.1 ps (fast) without derates, so by 2.3 ps with the late
# derate at slow and 1.0 ps with the early one at fast. The tolerance of each corner rounds that up to the next
# picosecond.
TIMING_TOLERANCE_slow = 0.003
TIMING_TOLERANCE_fast = 0.002
# The asynchronous resets are bounded by set_max_delay -ignore_clock_latency, which a model arc can't express: their
# arcs count from the clock port and hold the tree's latency, so they are listed and not compared.
TIMING_UNCOMPARED = rst_n ring_rst_n
HANDOFF_CHECK_SETTINGS = DESIGN=$(DESIGN) HANDOFF_DIR=$(HANDOFF_DIR) SCRATCH_DIR=$(HANDOFF_CHECKS) \
    TIMING_UNCOMPARED='$(TIMING_UNCOMPARED)' TIMING_FAULT='$(TIMING_FAULT)'

.PHONY: check-handoff-abstract check-handoff-timing check-handoff-constraints

# Abstract against the pin order and the layer plan
check-handoff-abstract:
	@mkdir -p $(HANDOFF_CHECKS)
	@ABSTRACT_LEF=$(HANDOFF_DIR)/$(DESIGN).lef PIN_ORDER_FILE=$(HANDOFF_DIR)/$(DESIGN)_pins.csv \
	    SCRATCH_DIR=$(HANDOFF_CHECKS) ABSTRACT_FAULT='$(ABSTRACT_FAULT)' \
	    openroad -no_init -no_splash -threads 1 -exit tests/check_abstract.tcl > $(HANDOFF_CHECKS)/abstract.log 2>&1; \
	    status=$$?; grep -v '^\[INFO ' $(HANDOFF_CHECKS)/abstract.log; exit $$status

# Each corner's model in a wrapper, then derated flat timing of the netlist with that corner's SPEF, both with the
# functional constraints
define handoff_timing
	$(HANDOFF_CHECK_SETTINGS) TIMING_CORNER=$(1) TIMING_VIEW=model sta -no_init -no_splash -exit \
	    tests/check_handoff_timing.tcl > $(HANDOFF_CHECKS)/timing_model_$(1).log 2>&1 && \
	$(HANDOFF_CHECK_SETTINGS) TIMING_CORNER=$(1) TIMING_VIEW=flat TIMING_CELL_LIB=$(2) TIMING_SRAM_LIB=$(3) \
	    TIMING_TOLERANCE=$(TIMING_TOLERANCE_$(1)) \
	    sta -no_init -no_splash -exit tests/check_handoff_timing.tcl > $(HANDOFF_CHECKS)/timing_flat_$(1).log 2>&1 \
	    || status=1; grep -h '^fault\|^model\|^slow\|^fast\|^PASS\|^FAIL\|^Error' \
	    $(HANDOFF_CHECKS)/timing_model_$(1).log $(HANDOFF_CHECKS)/timing_flat_$(1).log
endef

check-handoff-timing:
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_CHECKS)/timing_*.log $(HANDOFF_CHECKS)/model_slack_*.tsv
	@status=0; \
	    $(call handoff_timing,slow,$(CELL_SLOW_LIB),$(SRAM_SLOW_LIB)); \
	    $(call handoff_timing,fast,$(CELL_FAST_LIB),$(SRAM_FAST_LIB)); \
	    exit $$status

# Hand-off constraints of each mode against sign-off's worst slacks. Each session holds the hand-off netlist, one
# SPEF, one mode's hand-off constraints and the kit's Liberty files, and runs under strace, so that a read below
# /opt/signoff fails it even where the constraints hide the path. CONSTRAINTS_FAULT = source, latency or hidden
# spoils a copy of the constraints, which must fail.
CONSTRAINTS_FAULT ?=
# Sign-off's worst slacks on this layout at the slow corner over its setup, recovery and output setup items, and at
# the fast corner over hold, removal and output hold, since the timer's worst slack takes every check of a side
# (closure c1, the layout of commit 25a7ce7; shift's worst is rst_n's recovery at a reset pin, where its setup item
# reads +4.692 ns). Sign-off r4 gave +0.205, +0.198, +0.083 and +0.077 ns on the release 1.0 layout.
CONSTRAINTS_SIGNOFF_func_slow = 0.188
CONSTRAINTS_SIGNOFF_shift_slow = 0.268
CONSTRAINTS_SIGNOFF_func_fast = 0.076
CONSTRAINTS_SIGNOFF_shift_fast = 0.076
# Sign-off's corner sets are the nominal extraction with its capacitance scaled by 1.12 (slow) and 0.88 (fast) and
# resistance left nominal (hand-off h1), so its figures are compared on that set, made from the hand-off's nominal
# SPEF by the capacitance unit of its header. On the hand-off's own corners, which also scale resistance, the worst
# slacks are printed and not compared: their 17% more resistance takes 0.17 ns of setup slack from the scan_en
# tree at slow.
CONSTRAINTS_SIGNOFF_C_slow = 1.12
CONSTRAINTS_SIGNOFF_C_fast = 0.88
# The tolerance is 5 ps. The hand-off file names one reference pin per clock for every corner, where sign-off names
# the register nearest the mean clock arrival at its own corner. On the release layout the clk pin lies within 3.5 ps
# of the mean in every extraction tried (the hand-off's slow, fast and nominal sets and sign-off's two), and the
# ring_clk pin within 0.6 ps, so a port budget moves by up to 3.5 ps. Sign-off's figures are rounded to 1 ps and the
# written constraints to 0.1 ps, which adds 0.55 ps.
CONSTRAINTS_TOLERANCE = 0.005
CONSTRAINTS_SETTINGS = DESIGN=$(DESIGN) HANDOFF_DIR=$(HANDOFF_DIR) SCRATCH_DIR=$(HANDOFF_CHECKS) \
    CONSTRAINTS_FAULT='$(CONSTRAINTS_FAULT)' CONSTRAINTS_TOLERANCE=$(CONSTRAINTS_TOLERANCE)

# One session in the background, by mode, corner and parasitics (signoff or handoff)
CONSTRAINTS_SPEF_signoff = $(HANDOFF_CHECKS)/$(DESIGN)_signoff_$(1).spef
CONSTRAINTS_SPEF_handoff = $(HANDOFF_DIR)/$(DESIGN)_$(1).spef
CONSTRAINTS_LIBS_slow = CONSTRAINTS_CELL_LIB=$(CELL_SLOW_LIB) CONSTRAINTS_SRAM_LIB=$(SRAM_SLOW_LIB)
CONSTRAINTS_LIBS_fast = CONSTRAINTS_CELL_LIB=$(CELL_FAST_LIB) CONSTRAINTS_SRAM_LIB=$(SRAM_FAST_LIB)
define handoff_constraints
	{ $(CONSTRAINTS_SETTINGS) CONSTRAINTS_MODE=$(1) CONSTRAINTS_CORNER=$(2) CONSTRAINTS_PARASITICS=$(3) \
	    CONSTRAINTS_SPEF=$(call CONSTRAINTS_SPEF_$(3),$(2)) $(CONSTRAINTS_LIBS_$(2)) \
	    CONSTRAINTS_SIGNOFF=$(CONSTRAINTS_SIGNOFF_$(1)_$(2)) \
	    strace -f -qq -e trace=open,openat,execve -o $(HANDOFF_CHECKS)/constraints_$(1)_$(2)_$(3).trace \
	    sta -no_init -no_splash -exit tests/check_handoff_constraints.tcl \
	    > $(HANDOFF_CHECKS)/constraints_$(1)_$(2)_$(3).log 2>&1; \
	    echo $$? > $(HANDOFF_CHECKS)/constraints_$(1)_$(2)_$(3).status; } &
endef

# Each session's lines, the files that it opened apart from the system's, and its verdict, where a file opened
# below /opt/signoff fails it
define handoff_constraints_report
	for log in $(HANDOFF_CHECKS)/constraints_*.log; do \
	    session=$${log%.log}; \
	    grep -h '^fault\|^handoff constraints\|^Error' $$log; \
	    opened=$$(grep -v ' = -1 ' $$session.trace | sed -n 's/^[0-9]* *[a-z0-9]*([^"]*"\([^"]*\)".*/\1/p' | sort -u); \
	    echo "$$(basename $$session) read:" $$(echo "$$opened" | grep -v '^/\(usr\|lib\|lib64\|etc\|proc\|sys\|dev\)/'); \
	    if echo "$$opened" | grep -q '^/opt/signoff'; then \
	        echo "FAIL handoff constraints $$(basename $$session | sed 's/^constraints_//'): the session opened" \
	            $$(echo "$$opened" | grep '^/opt/signoff'); \
	        status=1; \
	    else \
	        grep -h '^PASS\|^FAIL' $$log; \
	    fi; \
	    [ "$$(cat $$session.status)" = 0 ] || status=1; \
	done
endef

check-handoff-constraints:
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_CHECKS)/constraints_*
	@status=0; \
	    $(foreach corner,slow fast, \
	        sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CONSTRAINTS_SIGNOFF_C_$(corner)) PF/' $(HANDOFF_DIR)/$(DESIGN)_nominal.spef \
	            > $(call CONSTRAINTS_SPEF_signoff,$(corner)) \
	        && grep -q '^\*C_UNIT $(CONSTRAINTS_SIGNOFF_C_$(corner)) PF$$' $(call CONSTRAINTS_SPEF_signoff,$(corner)) \
	        || { echo "FAIL handoff constraints: no $(corner) set from the nominal SPEF"; status=1; };) \
	    $(foreach mode,func shift,$(foreach corner,slow fast,$(call handoff_constraints,$(mode),$(corner),signoff))) \
	    wait; \
	    $(foreach mode,func shift,$(foreach corner,slow fast,$(call handoff_constraints,$(mode),$(corner),handoff))) \
	    wait; \
	    $(handoff_constraints_report); \
	    rm -f $(HANDOFF_CHECKS)/$(DESIGN)_signoff_*.spef; \
	    exit $$status

# Register and clock-tree power by unit, from the power report of a sign-off run on this layout
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
.PHONY: report-power
report-power:
	python3 flow/power_by_unit.py --netlist $(RESULTS)/final.v --signoff $(POWER_SIGNOFF) --liberty $(CELL_SLOW_LIB)

# Scan enable tree of a layout at both corners, each in a session of its own
SCAN_ENABLE_DEF ?= $(RESULTS)/6_cts.def
# SCAN_ENABLE_SIGNOFF=build/signoff/NAME times the routed layout with that run's parasitics of each corner
SCAN_ENABLE_SIGNOFF ?=
SCAN_ENABLE_SPEF_slow = $(if $(SCAN_ENABLE_SIGNOFF),$(SCAN_ENABLE_SIGNOFF)/parasitics/slow_1p08V_125C.spef)
SCAN_ENABLE_SPEF_fast = $(if $(SCAN_ENABLE_SIGNOFF),$(SCAN_ENABLE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef)
define scan_enable_report
	SCAN_ENABLE_DEF=$(SCAN_ENABLE_DEF) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF_$(1)) SCAN_ENABLE_CORNER=$(1) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/scan_enable_report.tcl \
	    > $(RESULTS)/scan_enable_$(1).log 2>&1 || { tail -5 $(RESULTS)/scan_enable_$(1).log; exit 1; }
	grep -v '^\[\|^read \|^wrote \|^depth' $(RESULTS)/scan_enable_$(1).log
endef

.PHONY: report-scan-enable
report-scan-enable:
	$(call scan_enable_report,slow)
	$(call scan_enable_report,fast)

# Clock trees of a layout by level and by subtree. CLOCK_TREE_SPEF, a routed extraction of that layout, adds the
# arrivals at CLOCK_TREE_CORNER (slow, typical or fast).
CLOCK_TREE_DEF ?= $(RESULTS)/final.def
CLOCK_TREE_SPEF ?=
CLOCK_TREE_CORNER ?= slow
.PHONY: report-clock-tree
report-clock-tree:
	@mkdir -p $(RESULTS)
	CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_CORNER=$(CLOCK_TREE_CORNER) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/clock_tree_report.tcl \
	    > $(RESULTS)/clock_tree.log 2>&1 || { tail -5 $(RESULTS)/clock_tree.log; exit 1; }
	grep -v '^\[\|^read \|^wrote ' $(RESULTS)/clock_tree.log

# Sign-off's feed points, from the routed grid
power-sources: $(RESULTS)/final.def flow/power_sources.tcl
	SOURCES_DEF=$(RESULTS)/final.def SOURCES_FILE=signoff/power_sources.toml \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/power_sources.tcl > $(RESULTS)/power_sources.log 2>&1

# Grid study: the clock-tree layout with and without Metal5 core straps, global-routed and fed at the chip's points
GRID_STUDY = build/grid_study
grid-study:
	for straps in 1 0; do \
	    results=$(GRID_STUDY)/straps_$$straps; \
	    $(MAKE) RESULTS=$$results GRID_CORE_STRAPS=$$straps cts || exit 1; \
	    RESULTS=$$results $(PNR_RUN) -log $$results/6_global_route.log flow/global_route.tcl > /dev/null || exit 1; \
	    RESULTS=$$results POWER_SOURCES=signoff/power_sources.toml $(PNR_RUN) -log $$results/6_ir_drop.log \
	        flow/ir_drop.tcl > /dev/null || exit 1; \
	    grep -hi 'overflow\|ir_drop:\|Worstcase voltage\|Average IR' $$results/6_global_route.log $$results/6_ir_drop.log; \
	done

# Router violations and slack of the routed flow, held to signoff/pending
check-route:
	python3 tests/check_route.py $(RESULTS) signoff/pending

# Floorplan targets on the placed design
check-floorplan:
	openroad -no_init -no_splash -threads $(THREADS) -exit tests/check_floorplan.tcl

# Checks that CI runs, in this order: the function on the RTL, then the flow at full size through detailed routing and
# the checks on its results, then ECO 1 on that layout and ECO 2 on ECO 1's, each through its detailed route, its
# netlist's equivalence with its patched RTL and its bench. equivalence-release needs release 1.0's commit in the checkout's history, which a shallow
# clone lacks, so only make signoff runs it.
ci: model-test fpu-check reference-check bench final check-route check-floorplan check-slices early equivalence \
    scan-check reset-check eco eco-check-route eco-equivalence eco-bench eco2 eco2-check-route eco2-equivalence eco2-bench

model-test:
	python3 -m pytest -q -p no:cacheprovider model

fpu-check:
	tests/fpu/run_fpu_check.sh

reference-check:
	tests/check_reference.sh

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

early: $(RESULTS)/5_place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/5_place.def --out build/signoff/early

# The whole sign-off: release 1.1's flow from a clean checkout to GDS, ECO 1 on it and ECO 2 on ECO 1's layout, the
# command on each layout, and the project's own checks on each. Every part runs, and the target fails if any of them
# failed. SIGNOFF_ARGS, ECO_SIGNOFF_ARGS and ECO2_SIGNOFF_ARGS (--record writes the run's figures to runs/signoff.csv,
# for a layout that moves them) go to each configuration's run. The runs go one after the other: side by side, each
# holding about 12 GB, one was killed for memory when the DRC decks ended (sign-off r7).
SIGNOFF_ARGS =
ECO_SIGNOFF_ARGS =
ECO2_SIGNOFF_ARGS =
signoff:
	rm -rf $(RESULTS) $(ECO_RESULTS) $(ECO2_RESULTS)
	$(MAKE) gds power-sources
	$(MAKE) eco eco-gds
	$(MAKE) eco2 eco2-gds
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	signoff run signoff/$(ECO_DESIGN).toml -j $(THREADS) $(ECO_SIGNOFF_ARGS) --out build/signoff/$(ECO_DESIGN) \
	    || status=1; \
	signoff run signoff/$(ECO2_DESIGN).toml -j $(THREADS) $(ECO2_SIGNOFF_ARGS) --out build/signoff/$(ECO2_DESIGN) \
	    || status=1; \
	for check in check-floorplan check-route check-slices check-clock scan-check reset-check equivalence \
	    equivalence-release eco-checks eco2-checks; do \
	    $(MAKE) $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(RESULTS)
