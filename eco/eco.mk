# ECO 1 on the release 1.1 layout, included by the Makefile. The frozen design's RTL, bench and scripts stay as they
# are. Make applies the patches in eco/ to a copy, synthesizes it with the frozen script and settings, and runs the
# ECO stage on the database that the frozen flow rebuilds.
ECO_DESIGN = homer_ame_eco1
ECO_RESULTS = build/$(ECO_DESIGN)
ECO_SOURCE = $(ECO_RESULTS)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# Release 1.1's routed DEF, as sign-off r5 signed it off
ECO_START ?= build/$(DESIGN)/final.def
ECO_START_SHA256 = 1018a1ed70670bef1b455c3b141506ad6191d54f594b6481867c9e7b89d5a636

.PHONY: eco-source eco-start eco-synth eco eco-gds eco-masks eco-bench

# Patched copy of the RTL, bench and model. Files are replaced only where their content changes.
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	    patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_SOURCE).new < $$patch \
	        || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

# The start database must be the one that release 1.1 signed off
eco-start:
	@test -f $(ECO_START) || { echo "FAIL eco start: no $(ECO_START)"; exit 1; }
	@sum=$$(sha256sum $(ECO_START) | cut -d' ' -f1); \
	    if [ "$$sum" != "$(ECO_START_SHA256)" ]; then \
	        echo "FAIL eco start: $(ECO_START) has SHA-256 $$sum, release 1.1's routed DEF has $(ECO_START_SHA256)"; \
	        exit 1; \
	    fi; \
	    echo "PASS eco start: $(ECO_START) is release 1.1's routed DEF"

eco-synth: eco-source
	$(MAKE) RESULTS=$(ECO_RESULTS) RTL_FILES='$(ECO_RTL_FILES)' synth

# The ECO's own rules, left out of the synthesis call above, which runs this Makefile on the ECO's results
ifneq ($(RESULTS),$(ECO_RESULTS))
# ECO stage on the start database: the patch from the cones of the patched synthesis, then its script
ECO_FANOUT = $(SCAN_ENABLE_FANOUT)
# A full net gives one load to a new buffer of this cell, which then also drives the new pin
ECO_SPLIT_BUFFER = sg13g2_buf_2
ECO_LIBERTY = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)
# Slew and capacitance margin of the new cells, in percent of their limits
ECO_DESIGN_MARGIN = 20
export ECO_FANOUT ECO_SPLIT_BUFFER ECO_DESIGN_MARGIN

$(ECO_RESULTS)/eco.sum: $(ECO_START) eco-synth eco-start FORCE
	$(call input_sum,$(ECO_START) $(dir $(ECO_START))1_synth.v $(ECO_RESULTS)/1_synth.v flow/eco_patch.py flow/eco1.tcl flow/scan_enable_budget.tcl $(SDC_FUNC) $(ESTIMATE_HOOK) $(ROUTED_REPAIR_HOOK),$(FLOW_SETTINGS) $(ROUTE_SETTINGS) SCAN_TWINS SCAN_ENABLE_BUDGET ECO_FANOUT ECO_SPLIT_BUFFER ECO_DESIGN_MARGIN)

$(ECO_RESULTS)/final.def: $(ECO_RESULTS)/eco.sum
	python3 flow/eco_patch.py --new $(ECO_RESULTS)/1_synth.v --layout $(basename $(ECO_START)).v --def $(ECO_START) --liberty $(ECO_LIBERTY) \
	    --twins '$(SCAN_TWINS)' --output $(ECO_RESULTS)/eco_patch.tcl \
	    --old $(dir $(ECO_START))1_synth.v --patched-netlist $(ECO_RESULTS)/eco_synth.v > $(ECO_RESULTS)/eco_patch.log
	head -1 $(ECO_RESULTS)/eco_patch.log
	ECO_RESULTS=$(ECO_RESULTS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl \
	    $(ROUTE_RUN) -log $(ECO_RESULTS)/eco.log flow/eco1.tcl > /dev/null
	grep '^eco: \|^scan: ' $(ECO_RESULTS)/eco.log

eco: $(ECO_RESULTS)/final.def

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def flow/gds.py
	GDS_DEF=$< GDS_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py > $(ECO_RESULTS)/9_gds.log 2>&1

eco-gds: $(ECO_RESULTS)/final.gds
endif

# The project's own checks on the ECO layout, each as on release 1.1's, with the ECO's netlist, layout and patched RTL.
# Slice sites are placement's of release 1.1, which the ECO keeps.
ECO_CHECKS = eco-check-floorplan eco-check-route eco-check-slices eco-check-clock eco-scan-check eco-reset-check \
    eco-equivalence
.PHONY: eco-checks $(ECO_CHECKS)

eco-checks:
	status=0; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

eco-check-floorplan:
	CHECK_DEF=$(ECO_RESULTS)/eco_place.def $(MAKE) --no-print-directory check-floorplan

eco-check-route:
	python3 tests/check_route.py $(ECO_RESULTS) signoff/pending

eco-check-slices:
	$(MAKE) --no-print-directory check-slices SLICE_DEF=$(ECO_RESULTS)/final.def SLICE_SITES=build/$(DESIGN)/5_place_slices.txt \
	    LAYOUT_CHECKS=build/layout_checks_eco1

eco-check-clock:
	$(MAKE) --no-print-directory check-clock-routed RESULTS=$(ECO_RESULTS) LAYOUT_CHECKS=build/layout_checks_eco1

eco-scan-check:
	SCAN_CHECK_DIR=build/checks/scan_eco1 $(MAKE) --no-print-directory scan-check NETLIST=$(ECO_RESULTS)/final.v \
	    DEF=$(ECO_RESULTS)/final.def

eco-reset-check:
	RESET_CHECK_DIR=build/checks/reset_eco1 RESET_CHECK_DESIGN=eco/design.json $(MAKE) --no-print-directory reset-check \
	    NETLIST=$(ECO_RESULTS)/final.v

# The patched synthesized netlist, which sign-off compares the layout with, and then the ECO's netlist, each against
# the patched RTL in one proof
eco-equivalence:
	NETLIST=$(ECO_RESULTS)/eco_synth.v EQUIVALENCE_SYNTHESIZED=$(ECO_RESULTS)/eco_synth.v \
	    EQUIVALENCE_STAGES=build/$(DESIGN)/synth_stages EQUIVALENCE_DESIGN=eco/design.json EQUIVALENCE_NAME=eco1_synth \
	    $(EQUIVALENCE_RUN)
	NETLIST=$(ECO_RESULTS)/final.v EQUIVALENCE_PLACED=$(ECO_RESULTS)/final.v EQUIVALENCE_SYNTHESIZED=$(ECO_RESULTS)/1_synth.v \
	    EQUIVALENCE_STAGES=$(ECO_RESULTS)/synth_stages EQUIVALENCE_DESIGN=eco/design.json EQUIVALENCE_NAME=eco1_final \
	    $(EQUIVALENCE_RUN)

# The ECO configuration's lock, design and bench, as CI runs them
eco-bench: eco-source
	signoff run signoff/$(ECO_DESIGN).toml --only lock,design,bench --out build/signoff/$(ECO_DESIGN)_bench

# Layers of release 1.1's GDS that the ECO changes, from its cells and its top-level shapes
eco-masks: $(ECO_RESULTS)/final.gds
	$(PYTHON_EXE) flow/mask_changes.py build/$(DESIGN)/final.gds $(ECO_RESULTS)/final.gds

# Hand-off views of the ECO layout, built and checked as release 1.1's are. The GDS is taken as built (-o), so that
# the flow's rules for a results folder do not look for the ECO's own earlier stages. ECO_SIGNOFF_SLACKS gives the
# ECO sign-off run's worst slacks, in the order func slow, shift slow, func fast, shift fast.
ECO_HANDOFF_DIR = build/handoff_eco1
ECO_SIGNOFF_SLACKS ?=
ECO_HANDOFF_SETTINGS = RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
    $(if $(ECO_SIGNOFF_SLACKS),CONSTRAINTS_SIGNOFF_func_slow=$(word 1,$(ECO_SIGNOFF_SLACKS)) \
    CONSTRAINTS_SIGNOFF_shift_slow=$(word 2,$(ECO_SIGNOFF_SLACKS)) CONSTRAINTS_SIGNOFF_func_fast=$(word 3,$(ECO_SIGNOFF_SLACKS)) \
    CONSTRAINTS_SIGNOFF_shift_fast=$(word 4,$(ECO_SIGNOFF_SLACKS)))
.PHONY: eco-handoff eco-handoff-checks

eco-handoff: $(ECO_RESULTS)/final.gds
	$(MAKE) --no-print-directory -o $(ECO_RESULTS)/final.gds handoff $(ECO_HANDOFF_SETTINGS)

eco-handoff-checks:
	@test -n "$(ECO_SIGNOFF_SLACKS)" || { echo "eco-handoff-checks: give ECO_SIGNOFF_SLACKS"; exit 1; }
	status=0; \
	for check in check-handoff-abstract check-handoff-timing check-handoff-constraints; do \
	    $(MAKE) --no-print-directory $$check $(ECO_HANDOFF_SETTINGS) || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
