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

# ----------------------------------------------------------------------------
# Netlist against the RTL of release 1.1
# ----------------------------------------------------------------------------
# The synthesized netlist of the working RTL is proved equal to the release
# RTL of the same configuration, taken from git into the build folder.
# Registers stay free, so a register that the working RTL stores as its
# complement is matched by its behaviour. The checker's polarity option would
# need the registers paired one to one, and the reference does not keep the
# RTL names that pairing needs.
RELEASE_COMMIT ?= d0fd8b2
RELEASE_TREE   := $(BUILD)/release_rtl

.PHONY: release-equivalence
release-equivalence: $(BUILD)/synth/$(DESIGN).v
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	git archive $(RELEASE_COMMIT) rtl designs | tar -x -C $(RELEASE_TREE)
	$(EQUIVALENCE) --netlist $< --synth-dir $(BUILD)/synth --work $(BUILD)/release_equivalence \
	  --top $(DESIGN) --parameters "$(PARAMETERS)" --platform $(PLATFORM_DIR) --threads $(THREADS) \
	  $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/" + sys.argv[2]))["files"]))' $(RELEASE_TREE) $(DESIGN_JSON))

# The Makefile's own first target stays the default goal.
.DEFAULT_GOAL :=
