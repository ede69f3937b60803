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
# Netlist against the RTL of release 1.4.1
# ----------------------------------------------------------------------------
# The synthesized netlist of the working RTL is proved equal to the release
# 1.4.1 RTL of the same configuration: the release 1.4 sources with the
# patch of the change, as the ECO line builds them (make eco-source). The
# 1 GHz grade is proved against the four-lane RTL under its own top wrapper,
# which is the one file in which the two differ. Registers stay free, so a
# register that the working RTL stores as its complement is matched by its
# behaviour.
RELEASE_CONFIG_nene_dau4_1g := nene_dau4
RELEASE_CONFIG := $(or $(RELEASE_CONFIG_$(CONFIG)),$(CONFIG))
RELEASE_DESIGN  = $(ECO_COPY)/$(RELEASE_CONFIG).json
RELEASE_SWAP   := $(if $(RELEASE_CONFIG_$(CONFIG)),rtl/$(RELEASE_CONFIG).sv=rtl/$(CONFIG).sv)

.PHONY: release-equivalence
release-equivalence: $(BUILD)/synth/$(DESIGN).v eco-source
	$(EQUIVALENCE) --netlist $< --synth-dir $(BUILD)/synth --work $(BUILD)/release_equivalence \
	  --top $(DESIGN) --parameters "$(PARAMETERS)" --platform $(PLATFORM_DIR) --threads $(THREADS) \
	  $$(python3 -c 'import json, sys; swap = dict(item.split("=") for item in sys.argv[2:]); files = json.load(open(sys.argv[1]))["files"]; print(" ".join(swap.get(name.split("/", 3)[-1], name) for name in files))' $(RELEASE_DESIGN) $(RELEASE_SWAP))

# The Makefile's own first target stays the default goal.
.DEFAULT_GOAL :=
