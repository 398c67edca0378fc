# ECO 2 on the release 1.2 layout, included by the Makefile. Release 1.2's RTL, bench and scripts stay as they are.
# Make applies ECO 1's patches and then the patches in eco/eco2/ to a copy, synthesizes it with the frozen script and
# settings, and runs the ECO stage on the database that the frozen flow and ECO 1 rebuild.
ECO2_DESIGN = homer_ame_eco2
ECO2_RESULTS = build/$(ECO2_DESIGN)
ECO2_SOURCE = $(ECO2_RESULTS)/src
ECO2_PATCHES = $(wildcard eco/eco2/*.patch)
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2/design.json"))["files"]))')

# Release 1.2's routed DEF, as sign-off r8 signed it off
ECO2_START ?= $(ECO_RESULTS)/final.def
ECO2_START_SHA256 = 302b10984dc4b71d48212425900d1d76ff848e068c118f969a2bb510eeacd6b1

.PHONY: eco2-source eco2-start eco2-synth eco2 eco2-gds eco2-masks eco2-bench

# Patched copy of release 1.2's RTL, bench and model. Files are replaced only where their content changes.
eco2-source: eco-source
	rm -rf $(ECO2_SOURCE).new
	mkdir -p $(ECO2_SOURCE).new $(ECO2_SOURCE)
	cp -r $(ECO_SOURCE)/. $(ECO2_SOURCE).new/
	for patch in $(ECO2_PATCHES); do \
	    patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_SOURCE).new < $$patch \
	        || { echo "eco2-source: $$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(ECO2_SOURCE).new/ $(ECO2_SOURCE)/
	rm -rf $(ECO2_SOURCE).new

# The start database must be the one that release 1.2 signed off
eco2-start:
	@test -f $(ECO2_START) || { echo "FAIL eco2 start: no $(ECO2_START)"; exit 1; }
	@sum=$$(sha256sum $(ECO2_START) | cut -d' ' -f1); \
	    if [ "$$sum" != "$(ECO2_START_SHA256)" ]; then \
	        echo "FAIL eco2 start: $(ECO2_START) has SHA-256 $$sum, release 1.2's routed DEF has $(ECO2_START_SHA256)"; \
	        exit 1; \
	    fi; \
	    echo "PASS eco2 start: $(ECO2_START) is release 1.2's routed DEF"

eco2-synth: eco2-source
	$(MAKE) RESULTS=$(ECO2_RESULTS) RTL_FILES='$(ECO2_RTL_FILES)' synth

# The ECO's own rules, left out of the synthesis call above, which runs this Makefile on the ECO's results
ifneq ($(RESULTS),$(ECO2_RESULTS))
# The change reaches a clock gate's enable, so the patch compares clock gates as well as registers.
$(ECO2_RESULTS)/eco.sum: $(ECO2_START) eco2-synth eco2-start FORCE
	$(call input_sum,$(ECO2_START) $(ECO_RESULTS)/final.v $(ECO_RESULTS)/eco_synth.v $(ECO2_RESULTS)/1_synth.v flow/eco_patch.py flow/eco2.tcl flow/scan_enable_budget.tcl $(SDC_FUNC) $(ESTIMATE_HOOK) $(ROUTED_REPAIR_HOOK),$(FLOW_SETTINGS) $(ROUTE_SETTINGS) SCAN_TWINS SCAN_ENABLE_BUDGET ECO_DESIGN_MARGIN)

$(ECO2_RESULTS)/final.def: $(ECO2_RESULTS)/eco.sum
	python3 flow/eco_patch.py --new $(ECO2_RESULTS)/1_synth.v --layout $(ECO_RESULTS)/final.v --def $(ECO2_START) \
	    --liberty $(ECO_LIBERTY) --twins '$(SCAN_TWINS)' --prefix eco2 --clock-gates --output $(ECO2_RESULTS)/eco_patch.tcl \
	    --old $(ECO_RESULTS)/eco_synth.v --patched-netlist $(ECO2_RESULTS)/eco_synth.v > $(ECO2_RESULTS)/eco_patch.log
	head -1 $(ECO2_RESULTS)/eco_patch.log
	ECO_RESULTS=$(ECO2_RESULTS) ECO_START=$(ECO2_START) ECO_PATCH=$(ECO2_RESULTS)/eco_patch.tcl \
	    $(ROUTE_RUN) -log $(ECO2_RESULTS)/eco.log flow/eco2.tcl > /dev/null
	grep '^eco: ' $(ECO2_RESULTS)/eco.log

eco2: $(ECO2_RESULTS)/final.def

$(ECO2_RESULTS)/final.gds: $(ECO2_RESULTS)/final.def flow/gds.py
	GDS_DEF=$< GDS_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py > $(ECO2_RESULTS)/9_gds.log 2>&1

eco2-gds: $(ECO2_RESULTS)/final.gds
endif

# The project's own checks on the ECO 2 layout, each as on the earlier layouts. Slice sites are placement's of
# release 1.1, which both ECOs keep.
ECO2_CHECKS = eco2-check-floorplan eco2-check-route eco2-check-slices eco2-check-clock eco2-scan-check eco2-reset-check \
    eco2-equivalence
.PHONY: eco2-checks $(ECO2_CHECKS)

eco2-checks:
	status=0; \
	for check in $(ECO2_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make eco2-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

eco2-check-floorplan:
	CHECK_DEF=$(ECO2_RESULTS)/eco_place.def $(MAKE) --no-print-directory check-floorplan

eco2-check-route:
	python3 tests/check_route.py $(ECO2_RESULTS) signoff/pending

eco2-check-slices:
	$(MAKE) --no-print-directory check-slices SLICE_DEF=$(ECO2_RESULTS)/final.def SLICE_SITES=build/$(DESIGN)/5_place_slices.txt \
	    LAYOUT_CHECKS=build/layout_checks_eco2

eco2-check-clock:
	$(MAKE) --no-print-directory check-clock-routed RESULTS=$(ECO2_RESULTS) LAYOUT_CHECKS=build/layout_checks_eco2

eco2-scan-check:
	SCAN_CHECK_DIR=build/checks/scan_eco2 $(MAKE) --no-print-directory scan-check NETLIST=$(ECO2_RESULTS)/final.v \
	    DEF=$(ECO2_RESULTS)/final.def

eco2-reset-check:
	RESET_CHECK_DIR=build/checks/reset_eco2 RESET_CHECK_DESIGN=eco/eco2/design.json $(MAKE) --no-print-directory reset-check \
	    NETLIST=$(ECO2_RESULTS)/final.v

# The patched synthesized netlist, which sign-off compares the layout with, and then the ECO's netlist, each against
# the patched RTL in one proof. Both take the hints of the synthesis of the ECO's own RTL: with release 1.1's, the
# first proof left 119 points of the lane's reciprocal undecided after 20 minutes (ECO e2).
eco2-equivalence:
	NETLIST=$(ECO2_RESULTS)/eco_synth.v EQUIVALENCE_SYNTHESIZED=$(ECO2_RESULTS)/eco_synth.v \
	    EQUIVALENCE_STAGES=$(ECO2_RESULTS)/synth_stages EQUIVALENCE_DESIGN=eco/eco2/design.json EQUIVALENCE_NAME=eco2_synth \
	    $(EQUIVALENCE_RUN)
	NETLIST=$(ECO2_RESULTS)/final.v EQUIVALENCE_PLACED=$(ECO2_RESULTS)/final.v EQUIVALENCE_SYNTHESIZED=$(ECO2_RESULTS)/1_synth.v \
	    EQUIVALENCE_STAGES=$(ECO2_RESULTS)/synth_stages EQUIVALENCE_DESIGN=eco/eco2/design.json EQUIVALENCE_NAME=eco2_final \
	    $(EQUIVALENCE_RUN)

# The ECO configuration's lock, design and bench, as CI runs them
eco2-bench: eco2-source
	signoff run signoff/$(ECO2_DESIGN).toml --only lock,design,bench --out build/signoff/$(ECO2_DESIGN)_bench

# Layers of release 1.2's GDS that ECO 2 changes, from its cells and its top-level shapes
eco2-masks: $(ECO2_RESULTS)/final.gds
	$(PYTHON_EXE) flow/mask_changes.py $(ECO_RESULTS)/final.gds $(ECO2_RESULTS)/final.gds

# Hand-off views of the ECO 2 layout, built and checked as the earlier layouts' are. ECO2_SIGNOFF_SLACKS gives the
# ECO 2 sign-off run's worst slacks, in the order func slow, shift slow, func fast, shift fast.
ECO2_HANDOFF_DIR = build/handoff_eco2
ECO2_SIGNOFF_SLACKS ?=
ECO2_HANDOFF_SETTINGS = RESULTS=$(ECO2_RESULTS) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) \
    $(if $(ECO2_SIGNOFF_SLACKS),CONSTRAINTS_SIGNOFF_func_slow=$(word 1,$(ECO2_SIGNOFF_SLACKS)) \
    CONSTRAINTS_SIGNOFF_shift_slow=$(word 2,$(ECO2_SIGNOFF_SLACKS)) CONSTRAINTS_SIGNOFF_func_fast=$(word 3,$(ECO2_SIGNOFF_SLACKS)) \
    CONSTRAINTS_SIGNOFF_shift_fast=$(word 4,$(ECO2_SIGNOFF_SLACKS)))
.PHONY: eco2-handoff eco2-handoff-checks

eco2-handoff: $(ECO2_RESULTS)/final.gds
	$(MAKE) --no-print-directory -o $(ECO2_RESULTS)/final.gds handoff $(ECO2_HANDOFF_SETTINGS)

eco2-handoff-checks:
	@test -n "$(ECO2_SIGNOFF_SLACKS)" || { echo "eco2-handoff-checks: give ECO2_SIGNOFF_SLACKS"; exit 1; }
	status=0; \
	for check in check-handoff-abstract check-handoff-timing check-handoff-constraints; do \
	    $(MAKE) --no-print-directory $$check $(ECO2_HANDOFF_SETTINGS) || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
