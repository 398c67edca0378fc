# Equivalence of the layout's netlist with the RTL, included by the Makefile.
# EQUIVALENCE_CORRUPT=1 runs the check on a copy with two inputs of one lane gate swapped, which must fail.
NETLIST ?= $(RESULTS)/final.v
EQUIVALENCE_CORRUPT ?= 0

.PHONY: equivalence equivalence-release

# The RTL against release 1.0's, through the synthesized netlist. Sign-off's equiv check proves the layout's netlist
# equal to that one, and make equivalence proves it equal to this RTL.
RELEASE_REFERENCE = ab0e55d

equivalence:
	NETLIST='$(NETLIST)' EQUIVALENCE_CORRUPT='$(EQUIVALENCE_CORRUPT)' $(EQUIVALENCE_RUN)

equivalence-release:
	NETLIST='$(RESULTS)/1_synth.v' EQUIVALENCE_REFERENCE='$(RELEASE_REFERENCE)' EQUIVALENCE_CORRUPT='$(EQUIVALENCE_CORRUPT)' \
	    $(EQUIVALENCE_RUN)
