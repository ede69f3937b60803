# ============================================================================
# Makefile : nene_dau flow from RTL to GDS
# ============================================================================

SHELL      := /bin/bash
THREADS    ?= 4
FLOW_HOME  ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
# nene_dau has three lanes and 17 macros, nene_dau4 four lanes and 20, both
# at 850 MHz. nene_dau4_1g is the 1 GHz speed grade of nene_dau4: the same
# core, outline, pins, macros and spare islands under its own cell name, with
# constraints of its own. All have the same ports, and each builds in its own
# folder.
CONFIGS    := nene_dau nene_dau4 nene_dau4_1g
CONFIG     ?= nene_dau
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG must be one of $(CONFIGS), not $(CONFIG))
endif

DESIGN      := $(CONFIG)
DESIGN_JSON := designs/$(CONFIG).json
CONFIG_DIR  := build/$(CONFIG)
BUILD      ?= $(CONFIG_DIR)/flow

RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PARAMETERS_nene_dau  := LANES=3
PARAMETERS_nene_dau4 :=
PARAMETERS_nene_dau4_1g :=
PARAMETERS ?= $(PARAMETERS_$(CONFIG))
# the cell whose pin and spare tables a configuration takes
TABLES_nene_dau4_1g := nene_dau4
TABLES     := $(or $(TABLES_$(CONFIG)),$(CONFIG))
PIN_TABLE  := designs/$(TABLES).pins.csv
SPARE_TABLE := designs/$(TABLES).spares.csv
# the constraints of a configuration: the 850 MHz cells share one set, and
# the speed grade's are written from them by make grade-sdc
SDC_NAME_nene_dau4_1g := nene_dau4_1g
SDC_NAME   := $(or $(SDC_NAME_$(CONFIG)),nene_dau)
SDC_FUNC   := constraints/$(SDC_NAME).func.sdc
SDC_SHIFT  := constraints/$(SDC_NAME).shift.sdc

SETTINGS    = flow/settings.tcl flow/libraries.tcl $(wildcard flow/$(CONFIG).tcl) $(LAYOUT_HOOKS)
CORNERS    := flow/corners.tcl
CLOSURE    := flow/settings_closure.tcl
STAMPS     := $(BUILD)/stamps
STAMP      := python3 scripts/stamp.py

include tools/tools.mk

export FLOW_HOME THREADS
export DESIGN_TOP    := $(DESIGN)
export PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR      := $(CURDIR)/flow
export SDC_FUNC_PATH := $(CURDIR)/$(SDC_FUNC)
export PIN_TABLE_PATH := $(CURDIR)/$(PIN_TABLE)
export SPARE_TABLE_PATH := $(CURDIR)/$(SPARE_TABLE)

.PHONY: all synth floorplan grid place place_checks cts groute droute window eco final gds image \
        check equivalence early path-table clock_report ci clean_flow signoff FORCE
.DELETE_ON_ERROR:

all: image check

# Each stage depends on a stamp that holds a hash of its inputs. The stamp
# is rewritten only when that hash changes, so a stage reruns when the
# content of a script, setting, netlist or checkpoint changes, and never for
# a new file date alone.
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/$(DESIGN).v

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(DESIGN_JSON) $(SDC_FUNC) tools/synth.tcl --value "parameters $(PARAMETERS)"

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sha
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_DIR=$(abspath $(@D)) SYNTH_SDC=$(CURDIR)/$(SDC_FUNC) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_PARAMETERS="$(PARAMETERS)" \
	$(SYNTHESIS) 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Layout stages, each from the checkpoint of the one before
# ----------------------------------------------------------------------------
# run_stage NAME INPUT: one stage script in its own folder
define run_stage
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) INPUT_DB=$(abspath $(2)) NETLIST=$(abspath $(2)) \
	SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	$(LAYOUT) -log $(@D)/$(1).log flow/$(1).tcl
endef

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
$(STAMPS)/floorplan.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl
$(BUILD)/floorplan/$(DESIGN).odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(BUILD)/synth/$(DESIGN).v)

grid: $(BUILD)/grid/$(DESIGN).odb
$(STAMPS)/grid.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) flow/grid.tcl flow/pins.tcl $(PIN_TABLE)
$(BUILD)/grid/$(DESIGN).odb: $(STAMPS)/grid.sha
	$(call run_stage,grid,$(BUILD)/floorplan/$(DESIGN).odb)

place: $(BUILD)/place/$(DESIGN).odb
$(STAMPS)/place.sha: $(BUILD)/grid/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) flow/place.tcl flow/spares.tcl flow/stations.tcl $(SPARE_TABLE) flow/scan_stitch.tcl
$(BUILD)/place/$(DESIGN).odb: $(STAMPS)/place.sha
	$(call run_stage,place,$(BUILD)/grid/$(DESIGN).odb)

cts: $(BUILD)/cts/$(DESIGN).odb
$(STAMPS)/cts.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) $(CLOSURE) $(CORNERS) flow/shift_holds.tcl flow/macro_holds.tcl flow/scan_restitch.tcl flow/tie_share.tcl flow/cts.tcl flow/tree_balance.tcl
$(BUILD)/cts/$(DESIGN).odb: $(STAMPS)/cts.sha
	$(call run_stage,cts,$(BUILD)/place/$(DESIGN).odb)

groute: $(BUILD)/groute/$(DESIGN).odb
$(STAMPS)/groute.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) $(CLOSURE) $(CORNERS) flow/shift_holds.tcl flow/macro_holds.tcl flow/groute.tcl
$(BUILD)/groute/$(DESIGN).odb: $(STAMPS)/groute.sha
	$(call run_stage,groute,$(BUILD)/cts/$(DESIGN).odb)

droute: $(BUILD)/droute/$(DESIGN).odb
$(STAMPS)/droute.sha: $(BUILD)/groute/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) $(CLOSURE) $(CORNERS) flow/droute.tcl
$(BUILD)/droute/$(DESIGN).odb: $(STAMPS)/droute.sha
	$(call run_stage,droute,$(BUILD)/groute/$(DESIGN).odb)

window: $(BUILD)/window/$(DESIGN).odb
$(STAMPS)/window.sha: $(BUILD)/droute/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) $(CLOSURE) flow/window.tcl flow/tree_window.tcl
$(BUILD)/window/$(DESIGN).odb: $(STAMPS)/window.sha
	$(call run_stage,window,$(BUILD)/droute/$(DESIGN).odb)

eco: $(BUILD)/eco/$(DESIGN).odb
$(STAMPS)/eco.sha: $(BUILD)/window/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) $(CLOSURE) $(CORNERS) flow/shift_holds.tcl flow/macro_holds.tcl flow/eco.tcl
$(BUILD)/eco/$(DESIGN).odb: $(STAMPS)/eco.sha
	$(call run_stage,eco,$(BUILD)/window/$(DESIGN).odb)

final: $(BUILD)/final/$(DESIGN).odb
$(STAMPS)/final.sha: $(BUILD)/eco/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SETTINGS) $(CLOSURE) $(CORNERS) flow/final.tcl
$(BUILD)/final/$(DESIGN).odb: $(STAMPS)/final.sha
	$(call run_stage,final,$(BUILD)/eco/$(DESIGN).odb)

# ----------------------------------------------------------------------------
# Stream out and picture
# ----------------------------------------------------------------------------
gds: $(BUILD)/final/$(DESIGN).gds
$(STAMPS)/gds.sha: $(BUILD)/final/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD)/final/$(DESIGN).def scripts/def2gds.py
$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/gds.sha
	$(STREAM) scripts/def2gds.py -rd def_file=$(BUILD)/final/$(DESIGN).def \
	  -rd platform=$(PLATFORM_DIR) -rd out_file=$@ 2>&1 | tee $(BUILD)/final/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0

image: $(BUILD)/final/$(DESIGN).gds
	INPUT_DEF=$(abspath $(BUILD)/final/$(DESIGN).def) IMAGE=$(abspath doc/layout_$(DESIGN).png) $(PICTURE) flow/image.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# These read what a stage left and never start the flow themselves.

# placed design against the constraints: unconstrained endpoints, SDC
# objects that match nothing, illegal macros and open supply pins
place_checks: $(BUILD)/place/$(DESIGN).def
	mkdir -p $(BUILD)/checks
	STAGE_DIR=$(abspath $(BUILD)/checks) INPUT_DB=$(abspath $(BUILD)/place/$(DESIGN).odb) \
	SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	$(LAYOUT) -log $(BUILD)/checks/place_checks.log flow/place_checks.tcl
	python3 scripts/check_messages.py $(BUILD)/checks/place_checks.log

check: $(BUILD)/place/$(DESIGN).def scripts/check_floorplan.py scripts/pin_order.py $(PIN_TABLE)
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR)
	$(PIN_ORDER) --def $(BUILD)/place/$(DESIGN).def --table $(PIN_TABLE) --out $(BUILD)/place/$(DESIGN).pins.csv

# placed netlist against the RTL, scan held off
EQUIVALENCE_NETLIST ?= $(BUILD)/place/$(DESIGN).v
equivalence: $(EQUIVALENCE_NETLIST)
	$(EQUIVALENCE) --netlist $(EQUIVALENCE_NETLIST) --synth-dir $(BUILD)/synth \
	  --work $(BUILD)/equivalence --top $(DESIGN) --parameters "$(PARAMETERS)" \
	  --platform $(PLATFORM_DIR) --threads $(THREADS) $(RTL_FILES)

# worst setup path of each timing class at SS, with its parts, at one stage;
# the final layout is read with the extraction of the clock report
PATH_STAGE ?= place
PATH_SPEF  := $(if $(filter final,$(PATH_STAGE)),$(abspath $(CONFIG_DIR)/checks/clock/final_ss.spef))
path-table: $(BUILD)/$(PATH_STAGE)/$(DESIGN).odb scripts/path_table.tcl
	mkdir -p $(BUILD)/paths
	$(if $(PATH_SPEF),test -f $(PATH_SPEF) || { echo "path table: no extraction $(PATH_SPEF) from make clock-report"; exit 1; })
	INPUT_DB=$(abspath $<) SDC_FILE=$(CURDIR)/$(SDC_FUNC) STAGE=$(PATH_STAGE) SPEF_FILE=$(PATH_SPEF) \
	OUT_FILE=$(abspath $(BUILD)/paths/$(PATH_STAGE).tsv) \
	$(LAYOUT) -log $(BUILD)/paths/$(PATH_STAGE).log scripts/path_table.tcl
	column -t -s "$$(printf '\t')" $(BUILD)/paths/$(PATH_STAGE).tsv | cut -c1-200

early: $(BUILD)/place/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff/$(DESIGN)_early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off checks that CI runs on the sources, with coverage from the RTL
# freeze on. Only the cells of BENCH_CONFIGS run coverage and mutants:
# nene_dau4_1g has the nene_dau4 core under its own top, so it runs lock,
# design and its own bench alone.
CI_CHECKS       ?= lock,design,bench,coverage,mutants
CI_GRADE_CHECKS ?= lock,design,bench
BENCH_CONFIGS   := nene_dau nene_dau4

ci:
	CI_CHECKS="$(CI_CHECKS)" CI_GRADE_CHECKS="$(CI_GRADE_CHECKS)" THREADS=$(THREADS) CONFIGS="$(CONFIGS)" \
	  BENCH_CONFIGS="$(BENCH_CONFIGS)" bash scripts/ci.sh

# Constraints of the speed grade, from those of the 850 MHz cells
GRADE_SDC := $(foreach mode,func shift,constraints/nene_dau4_1g.$(mode).sdc)
.PHONY: grade-sdc grade-sdc-check
grade-sdc:
	for mode in func shift; do \
	  python3 scripts/grade_sdc.py --source constraints/nene_dau.$$mode.sdc \
	    --out constraints/nene_dau4_1g.$$mode.sdc --period 1000 --macro-derate 40 || exit 1; \
	done
grade-sdc-check:
	for mode in func shift; do \
	  python3 scripts/grade_sdc.py --source constraints/nene_dau.$$mode.sdc \
	    --out constraints/nene_dau4_1g.$$mode.sdc --period 1000 --macro-derate 40 --check || exit 1; \
	done

clean_flow:
	rm -rf $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/place $(BUILD)/cts $(BUILD)/groute \
	  $(BUILD)/droute $(BUILD)/window $(BUILD)/eco $(BUILD)/final $(STAMPS)

# clock insertion and skew by sink group, at SS and FF
clock_report: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/reports
	for corner in ss ff; do \
	  CORNER=$$corner PARASITICS=extracted STAGE_DIR=$(abspath $(BUILD)/reports) \
	  INPUT_DB=$(abspath $(BUILD)/final/$(DESIGN).odb) SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	  $(LAYOUT) -log $(BUILD)/reports/clock_$$corner.log flow/clock_report.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Own checks, hand-off views and sign-off
# ----------------------------------------------------------------------------
include scripts/checks.mk
include scripts/eco_checks.mk
include flow/views.mk

# The flow to GDS, then the sign-off command and the project's own checks,
# for one configuration. Each runs even when an earlier one fails, and any
# failure fails the target. SIGNOFF_FLAGS=--release applies the release bars
# of the sign-off command.
SIGNOFF_FLAGS ?=

.PHONY: signoff-config own-checks $(addprefix signoff-,$(CONFIGS))

signoff-config: gds
	status=0; \
	signoff run signoff/$(DESIGN).toml -D flow=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) power-split || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# make flags of every own check, such as stage outputs to take as done
# (make -o, which make passes to no sub-make itself)
OWN_CHECK_FLAGS ?=

# The project's own checks on the layout of one configuration. The view
# checks and their cases run in make calls of their own, so that a failing
# check never keeps the cases from showing that they still refuse bad views.
own-checks: gds
	status=0; \
	$(MAKE) $(OWN_CHECK_FLAGS) scan-shift || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) xcheck || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) clock-gating || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) figures || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) hold-cells || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) pins-check || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) clock-report clock-stages || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) insertion-table || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) hold-margin || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) unit-size || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) slvt-share || status=1; \
	$(MAKE) -k $(OWN_CHECK_FLAGS) hold-cells-cases slvt-share-cases insertion-table-cases || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) spare-map || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) handoff || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) views-check || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) views-budgets || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) views-cases || status=1; \
	$(MAKE) $(OWN_CHECK_FLAGS) route-trial route-trial-cases || status=1; \
	exit $$status

# Every configuration; with make -j2 two run side by side.
$(addprefix signoff-,$(CONFIGS)): signoff-%:
	$(MAKE) CONFIG=$* signoff-config

signoff: $(addprefix signoff-,$(CONFIGS))
