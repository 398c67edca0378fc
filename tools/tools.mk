# Which tool runs each stage. Included by the Makefile; nothing outside tools/ names them.
GATESYN ?= gatesyn
LAYPNR ?= laypnr

SYNTH_RUN = $(GATESYN) tools/synth.tcl
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

FLOORPLAN_RUN = $(PNR_RUN)
SCAN_RUN = $(PNR_RUN)
PDN_RUN = $(PNR_RUN)
PLACE_RUN = $(PNR_RUN)
CTS_RUN = $(PNR_RUN)
ROUTE_RUN = $(PNR_RUN)
FINAL_RUN = $(PNR_RUN)
EQUIVALENCE_RUN = tools/equivalence.sh

# The place-and-route tool's own commands, sourced by the layout scripts where these variables name a file: wire
# estimates from the extraction rules, and repair on extracted wires after detailed routing
ESTIMATE_HOOK = tools/estimate.tcl
ROUTED_REPAIR_HOOK = tools/routed_repair.tcl
export ESTIMATE_HOOK ROUTED_REPAIR_HOOK

# The tool's version goes into each stage's input sum, so a new tool reruns the flow.
TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)
