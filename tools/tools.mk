# ============================================================================
# tools.mk : tool commands for synthesis and layout
# ============================================================================

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL    ?= laypnr
PICTURE_TOOL   ?= openroad

# synthesis reads its inputs from the environment
SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl

# layout runs one stage script and exits
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# steps of the layout tool that OpenROAD has no command for
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS_FILE := $(CURDIR)/$(LAYOUT_HOOKS)

# pictures come from the open tool, which reads DEF
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit

# GDS merge by the open layout viewer in batch mode
STREAM = klayout -zz -r

# equivalence of a layout netlist against the RTL
EQUIVALENCE = python3 tools/equivalence.py

# four-state simulation of one testbench: top, log, pass line, then sources
FOURSTATE_SIM = bash tools/fourstate_sim.sh

# The Makefile's own first target stays the default goal.
.DEFAULT_GOAL :=
