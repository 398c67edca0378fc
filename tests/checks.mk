# Scan shift and four-state reset checks on the layout's netlist, included by the Makefile.
# SCAN_BAD_CHAIN=N or RESET_CUT=PATTERN runs a check on a corrupted copy, which must fail.
NETLIST ?= $(RESULTS)/final.v
DEF ?= $(RESULTS)/final.def
CHECK_THREADS ?= 2
SCAN_BAD_CHAIN ?=
RESET_CUT ?=

CHECK_SETTINGS = NETLIST='$(NETLIST)' DEF='$(DEF)' CHECK_THREADS=$(CHECK_THREADS) SRAM=$(SRAM) \
    CHECK_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)'

.PHONY: scan-check reset-check

scan-check:
	$(CHECK_SETTINGS) SCAN_BAD_CHAIN='$(SCAN_BAD_CHAIN)' tools/scan_shift_check.sh

reset-check:
	$(CHECK_SETTINGS) RESET_CUT='$(RESET_CUT)' tools/reset_x_check.sh
	$(if $(RESET_CUT),,$(CHECK_SETTINGS) tools/reset_x_check.sh --rtl)
