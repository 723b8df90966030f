SYNTHESIS_EXE ?= gatesyn
PLACE_ROUTE_EXE ?= /usr/local/bin/laypnr
OPENROAD_VIEWER ?= openroad

# Synthesis reads its settings from the environment that the Makefile passes.
SYNTHESIZE = $(SYNTHESIS_EXE) $(CURDIR)/tools/synth.tcl

# Equivalence of a netlist or layout database to the RTL, with the stages of synthesis as hints
EQUIVALENCE_CHECK = $(CURDIR)/tools/eqcheck.sh
