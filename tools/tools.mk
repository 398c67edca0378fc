# Which tool runs each stage. Included by the Makefile; nothing outside tools/ names them.
GATESYN ?= gatesyn
LAYPNR ?= laypnr

SYNTH_RUN = $(GATESYN) tools/synth.tcl
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

FLOORPLAN_RUN = $(PNR_RUN)
SCAN_RUN = $(PNR_RUN)
PDN_RUN = $(PNR_RUN)
PLACE_RUN = $(PNR_RUN)

# The tool's version goes into each stage's input sum, so a new tool reruns the flow.
TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)
