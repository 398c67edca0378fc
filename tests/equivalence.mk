# Equivalence of the layout's netlist with the RTL, included by the Makefile.
# EQUIVALENCE_CORRUPT=1 runs the check on a copy with two inputs of one lane gate swapped, which must fail.
NETLIST ?= $(RESULTS)/final.v
EQUIVALENCE_CORRUPT ?= 0

.PHONY: equivalence

equivalence:
	NETLIST='$(NETLIST)' EQUIVALENCE_CORRUPT='$(EQUIVALENCE_CORRUPT)' $(EQUIVALENCE_RUN)
