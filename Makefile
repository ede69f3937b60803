# ============================================================================
# Makefile : nene_dau flow from RTL to placement
# ============================================================================

SHELL      := /bin/bash
DESIGN     := nene_dau
BUILD      ?= build/flow
THREADS    ?= 4
FLOW_HOME  ?= /opt/orfs/flow

RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PARAMETERS ?=
SDC_FUNC   := constraints/$(DESIGN).func.sdc
SDC_SHIFT  := constraints/$(DESIGN).shift.sdc

SETTINGS   := flow/settings.tcl flow/libraries.tcl

include tools/tools.mk

export FLOW_HOME THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR     := $(CURDIR)/flow
export SDC_FUNC_PATH := $(CURDIR)/$(SDC_FUNC)

.PHONY: all synth floorplan grid place check clean_floorplan clean_grid clean_place

all: place check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_DIR=$(abspath $(@D)) SYNTH_SDC=$(CURDIR)/$(SDC_FUNC) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_PARAMETERS="$(PARAMETERS)" \
	$(SYNTHESIS) 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Layout stages, each from the checkpoint of the one before
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v $(SDC_FUNC) $(SETTINGS) \
                                  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) NETLIST=$(abspath $<) SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	$(LAYOUT) -log $(@D)/floorplan.log flow/floorplan.tcl

grid: $(BUILD)/grid/$(DESIGN).odb

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb $(SETTINGS) flow/grid.tcl flow/pins.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) INPUT_DB=$(abspath $<) SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	$(LAYOUT) -log $(@D)/grid.log flow/grid.tcl

place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/grid/$(DESIGN).odb $(SDC_FUNC) $(SETTINGS) \
                              flow/place.tcl flow/scan_stitch.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) INPUT_DB=$(abspath $<) SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	$(LAYOUT) -log $(@D)/place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check: $(BUILD)/place/$(DESIGN).odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR)

clean_floorplan:
	rm -rf $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/place
clean_grid:
	rm -rf $(BUILD)/grid $(BUILD)/place
clean_place:
	rm -rf $(BUILD)/place
