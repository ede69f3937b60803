# ============================================================================
# checks.mk : the project's own sign-off checks
# ============================================================================

# Included by the Makefile after its settings and the tool include, so that
# BUILD, DESIGN, DESIGN_JSON, RTL_FILES, PLATFORM_DIR, LAYOUT and FOURSTATE_SIM
# are known.

CHECKS_DIR    ?= $(CONFIG_DIR)/checks
SCAN_STAGE    ?= final
FIGURES_STAGE ?= final

# The benches select the top of the configuration by the defines of its
# design description (NENE_DAU4 for the four-lane top)
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", [])))')
SIM_DEFINES   := $(foreach name,$(BENCH_DEFINES),--define $(name))

# The four-state benches instantiate the four-lane tile as nene_dau4 and
# probe its core below u_dau. A speed grade, whose top has the same body
# under its own name, is simulated from a copy of that top renamed for them.
BENCH_TOP_nene_dau4_1g := nene_dau4
BENCH_TOP      := $(BENCH_TOP_$(CONFIG))
BENCH_TOP_COPY := $(CHECKS_DIR)/bench_top/$(BENCH_TOP).sv
BENCH_RTL      := $(if $(BENCH_TOP),$(filter-out %/$(DESIGN).sv $(DESIGN).sv,$(RTL_FILES)) $(BENCH_TOP_COPY),$(RTL_FILES))

ifneq ($(BENCH_TOP),)
$(BENCH_TOP_COPY): $(filter %/$(DESIGN).sv $(DESIGN).sv,$(RTL_FILES))
	mkdir -p $(@D)
	sed 's/^module $(DESIGN) (/module $(BENCH_TOP) (/' $< > $@
	grep -q '^module $(BENCH_TOP) ($$' $@
endif

# ----------------------------------------------------------------------------
# Limits from the requirements
# ----------------------------------------------------------------------------
START_UTILIZATION_PCT       := 52
START_UTILIZATION_TOLERANCE := 1.0
HOLD_BUFFER_LIMIT_PCT       := 10
SLVT_LIMIT_PCT              := 28
CLOCK_INSERTION_PS          := 350
CLOCK_SKEW_PS               := 80

.PHONY: scan-shift xcheck figures clock-report

FIGURES_DB   := $(BUILD)/$(FIGURES_STAGE)/$(DESIGN).odb
CHECK_LAYOUT  = FLOW_DIR=$(CURDIR)/flow SDC_FUNC=$(CURDIR)/$(SDC_FUNC) $(LAYOUT)

# ----------------------------------------------------------------------------
# Scan shift through every chain of the stitched netlist
# ----------------------------------------------------------------------------
scan-shift: $(BUILD)/$(SCAN_STAGE)/$(DESIGN).odb scripts/scan_shift.py tb/scan_shift_tb.sv
	python3 scripts/scan_shift.py --netlist $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v --top $(DESIGN) \
	  --platform $(PLATFORM_DIR) --work $(CHECKS_DIR)/scan_shift --threads $(THREADS)

# ----------------------------------------------------------------------------
# Pins of the final layout against the committed pin table
# ----------------------------------------------------------------------------
# The table itself must keep its pins on the layout's tracks a pitch apart,
# and every pin of the layout must stand at its table row.
PINS_DEF ?= $(BUILD)/final/$(DESIGN).def

.PHONY: pins-check
pins-check: $(PINS_DEF) $(PIN_TABLE) scripts/pin_table.py scripts/pin_order.py
	mkdir -p $(CHECKS_DIR)/pins
	status=0; \
	python3 scripts/pin_table.py --table $(PIN_TABLE) --def $(PINS_DEF) --tech $(TECH_LEF) || status=1; \
	$(PIN_ORDER) --def $(PINS_DEF) --table $(PIN_TABLE) --out $(CHECKS_DIR)/pins/$(DESIGN).pins.csv || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL from unknown state through both resets
# ----------------------------------------------------------------------------
XCHECK_FILES := $(BENCH_RTL) tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv \
                tb/cells/ICGx2_ASAP7_75t_L.sv tb/xcheck_tb.sv

xcheck: $(XCHECK_FILES)
	status=0; \
	$(FOURSTATE_SIM) $(SIM_DEFINES) xcheck_tb $(CHECKS_DIR)/xcheck/inside.log "XCHECK PASS" $(XCHECK_FILES) || status=1; \
	$(FOURSTATE_SIM) $(SIM_DEFINES) xcheck_tb $(CHECKS_DIR)/xcheck/core_last.log "XCHECK PASS" $(XCHECK_FILES) \
	  +core_last || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Gated clock edges of every lane, bank and station against the stimulus
# ----------------------------------------------------------------------------
.PHONY: clock-gating

CLOCK_GATING_FILES := $(BENCH_RTL) tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv \
                      tb/cells/ICGx2_ASAP7_75t_L.sv tb/nene_tb_pkg.sv tb/axi_memory_slave.sv \
                      tb/stream_source.sv tb/register_master.sv tb/clock_gating_tb.sv

clock-gating: $(CLOCK_GATING_FILES)
	$(FOURSTATE_SIM) $(SIM_DEFINES) clock_gating_tb $(CHECKS_DIR)/clock_gating/clock_gating.log \
	  "CLOCK GATING PASS" $(CLOCK_GATING_FILES)

# ----------------------------------------------------------------------------
# Figures from the layout
# ----------------------------------------------------------------------------
# Clock arrivals and boundary slacks, one file per corner
$(CHECKS_DIR)/clock/$(FIGURES_STAGE)_%.tsv: $(FIGURES_DB) scripts/clock_figures.tcl $(SDC_FUNC) $(SETTINGS) $(CLOSURE)
	mkdir -p $(@D)
	CORNER=$* INPUT_DB=$(abspath $<) OUT_FILE=$(abspath $@) \
	  $(CHECK_LAYOUT) -log $(@D)/$(FIGURES_STAGE)_$*.log scripts/clock_figures.tcl

CLOCK_FIGURES := $(CHECKS_DIR)/clock/$(FIGURES_STAGE)_ss.tsv $(CHECKS_DIR)/clock/$(FIGURES_STAGE)_ff.tsv

# Every figure runs, and the target fails if any missed its limit.
figures: $(BUILD)/floorplan/$(DESIGN).odb $(FIGURES_DB) $(CLOCK_FIGURES)
	status=0; \
	INPUT_DB=$(BUILD)/floorplan/$(DESIGN).odb TARGET_PCT=$(START_UTILIZATION_PCT) \
	  TOLERANCE_PCT=$(START_UTILIZATION_TOLERANCE) $(CHECK_LAYOUT) scripts/utilization.tcl || status=1; \
	INPUT_DB=$(FIGURES_DB) $(CHECK_LAYOUT) scripts/utilization.tcl || status=1; \
	INPUT_DB=$(FIGURES_DB) $(CHECK_LAYOUT) scripts/tie_cells.tcl || status=1; \
	python3 scripts/clock_groups.py $(CLOCK_FIGURES) \
	  --insertion-ps $(CLOCK_INSERTION_PS) --skew-ps $(CLOCK_SKEW_PS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold buffers against the standard-cell area
# ----------------------------------------------------------------------------
HOLD_CELLS_DIR := $(CHECKS_DIR)/hold_cells

.PHONY: hold-cells hold-cells-cases
hold-cells: $(FIGURES_DB) scripts/hold_buffer_area.tcl
	mkdir -p $(HOLD_CELLS_DIR)
	INPUT_DB=$(abspath $(FIGURES_DB)) LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) $(CHECK_LAYOUT) scripts/hold_buffer_area.tcl \
	  | tee $(HOLD_CELLS_DIR)/hold_cells.txt; test $${PIPESTATUS[0]} -eq 0

# The good case holds one hold buffer in 2.68% of its cell area and must
# pass. The bad case holds four, two of them SLVT, in 16.18% and must fail.
HOLD_CELLS_CASE = PLATFORM_DIR=$(PLATFORM_DIR) LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) $(CHECK_LAYOUT) scripts/hold_buffer_area.tcl

hold-cells-cases: scripts/hold_buffer_area.tcl tests/cases/unit_size_good.def tests/cases/hold_cells_over.def
	mkdir -p $(HOLD_CELLS_DIR)/cases
	status=0; \
	if ! INPUT_DEF=$(abspath tests/cases/unit_size_good.def) $(HOLD_CELLS_CASE) > $(HOLD_CELLS_DIR)/cases/good.out 2>&1 \
	   || ! grep -q '^hold buffers: PASS: 2.68 % of standard-cell area (1 buffer of 0.1 um2 in 2.2 um2)' \
	          $(HOLD_CELLS_DIR)/cases/good.out; then \
	  echo "hold-cells-cases: the good case did not pass with its figure" >&2; status=1; \
	fi; \
	if INPUT_DEF=$(abspath tests/cases/hold_cells_over.def) $(HOLD_CELLS_CASE) > $(HOLD_CELLS_DIR)/cases/over.out 2>&1; then \
	  echo "hold-cells-cases: the case over the limit was not refused" >&2; status=1; \
	elif ! grep -q '^hold buffers: FAIL: 16.18 % of standard-cell area (4 buffers' $(HOLD_CELLS_DIR)/cases/over.out; then \
	  echo "hold-cells-cases: the case over the limit failed without its figure" >&2; status=1; \
	else grep '^hold buffers: FAIL' $(HOLD_CELLS_DIR)/cases/over.out; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold buffers by mode, corner, endpoint and repair stage
# ----------------------------------------------------------------------------
HOLD_SPLIT_STAGE ?= final
HOLD_SPLIT_DIR   := $(CHECKS_DIR)/hold_split

.PHONY: hold-split
hold-split: $(BUILD)/$(HOLD_SPLIT_STAGE)/$(DESIGN).odb scripts/hold_split.tcl scripts/hold_split.py
	mkdir -p $(HOLD_SPLIT_DIR)
	INPUT_DB=$(abspath $<) OUT_FILE=$(abspath $(HOLD_SPLIT_DIR)/$(HOLD_SPLIT_STAGE).tsv) \
	  $(CHECK_LAYOUT) -log $(HOLD_SPLIT_DIR)/$(HOLD_SPLIT_STAGE).log scripts/hold_split.tcl
	python3 scripts/hold_split.py $(HOLD_SPLIT_DIR)/$(HOLD_SPLIT_STAGE).tsv \
	  $(foreach stage,cts groute eco,$(if $(wildcard $(BUILD)/$(stage)/$(DESIGN).def),--stage-def $(stage)=$(BUILD)/$(stage)/$(DESIGN).def)) \
	  | tee $(HOLD_SPLIT_DIR)/$(HOLD_SPLIT_STAGE).txt; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Insertion delay by stage of the tree
# ----------------------------------------------------------------------------
CLOCK_STAGES_STAGE ?= final

.PHONY: clock-stages
clock-stages: $(BUILD)/$(CLOCK_STAGES_STAGE)/$(DESIGN).odb scripts/clock_stages.tcl
	mkdir -p $(CHECKS_DIR)/clock
	INPUT_DB=$(abspath $<) OUT_FILE=$(abspath $(CHECKS_DIR)/clock/stages_$(CLOCK_STAGES_STAGE).txt) \
	  $(CHECK_LAYOUT) -log $(CHECKS_DIR)/clock/stages_$(CLOCK_STAGES_STAGE).log scripts/clock_stages.tcl
	cat $(CHECKS_DIR)/clock/stages_$(CLOCK_STAGES_STAGE).txt

# ----------------------------------------------------------------------------
# Clock report of the requirements
# ----------------------------------------------------------------------------
# Macro clock window, offsets of the macro clock pin on its flops in ps, at
# 1,176 ps and, for the 1 GHz grade, at 1,000 ps with the 40% macro derate
# (specification, sections 4 and 18.5)
MACRO_WINDOW_nene_dau4_1g := 30 95 245 25
MACRO_WINDOW           := $(or $(MACRO_WINDOW_$(CONFIG)),60 160 210 25)
MACRO_CAPTURE_LATE_PS  ?= $(word 1,$(MACRO_WINDOW))
MACRO_CAPTURE_EARLY_PS ?= $(word 2,$(MACRO_WINDOW))
MACRO_LAUNCH_EARLY_PS  ?= $(word 3,$(MACRO_WINDOW))
MACRO_LAUNCH_LATE_PS   ?= $(word 4,$(MACRO_WINDOW))

# Flop window about the mean flop arrival at SS, and the own skew aimed at
FLOP_WINDOW_PS         ?= 26
SKEW_TARGET_PS         ?= 72

clock-report: $(CLOCK_FIGURES) scripts/clock_report.py scripts/clock_groups.py
	python3 scripts/clock_report.py --slow $(CHECKS_DIR)/clock/$(FIGURES_STAGE)_ss.tsv \
	  --fast $(CHECKS_DIR)/clock/$(FIGURES_STAGE)_ff.tsv --sdc $(SDC_FUNC) \
	  --capture-late-ps $(MACRO_CAPTURE_LATE_PS) --capture-early-ps $(MACRO_CAPTURE_EARLY_PS) \
	  --launch-early-ps $(MACRO_LAUNCH_EARLY_PS) --launch-late-ps $(MACRO_LAUNCH_LATE_PS) \
	  --flop-window-ps $(FLOP_WINDOW_PS) --skew-target-ps $(SKEW_TARGET_PS) \
	  --database $(FIGURES_DB) --out $(CHECKS_DIR)/clock_report.rst

# ----------------------------------------------------------------------------
# Clock insertion table for the chip
# ----------------------------------------------------------------------------
# Mean arrival of the clk and clk_reg flops and the macro clock pins at SS
# and FF, from the figures of the clock report. The table of the
# integration notes is written from those of several cells.
INSERTION_TABLE := $(CHECKS_DIR)/clock/insertion.tsv
INSERTION       := python3 scripts/insertion_table.py

.PHONY: insertion-table insertion-doc insertion-table-cases
insertion-table: $(CLOCK_FIGURES) scripts/insertion_table.py scripts/clock_groups.py scripts/clock_report.py
	$(INSERTION) --cell $(DESIGN) --slow $(CHECKS_DIR)/clock/$(FIGURES_STAGE)_ss.tsv \
	  --fast $(CHECKS_DIR)/clock/$(FIGURES_STAGE)_ff.tsv --database $(FIGURES_DB) --out $(INSERTION_TABLE)

# make insertion-doc INSERTION_RUN='run 30' names the run in the table.
INSERTION_CELLS  ?= $(CONFIGS)
INSERTION_TABLES ?= $(foreach cell,$(INSERTION_CELLS),build/$(cell)/checks/clock/insertion.tsv)
INSERTION_DOC    ?= doc/insertion.rst
INSERTION_RUN    ?=

insertion-doc: scripts/insertion_table.py
	$(INSERTION) --rst $(INSERTION_DOC) $(if $(INSERTION_RUN),--run '$(INSERTION_RUN)') $(INSERTION_TABLES)

# The good case has a sink in every group at SS and FF. The bad cases must
# each fail with their own message: SS figures given as FF, figures cut
# short and figures without clk_reg flops.
INSERTION_CASES_DIR := $(CHECKS_DIR)/insertion_cases
INSERTION_CASE_SS   := tests/cases/insertion/figures_ss.tsv
INSERTION_CASE_FF   := tests/cases/insertion/figures_ff.tsv

insertion-table-cases: scripts/insertion_table.py scripts/clock_groups.py $(INSERTION_CASE_SS) $(INSERTION_CASE_FF)
	mkdir -p $(INSERTION_CASES_DIR)
	status=0; \
	case=$(INSERTION_CASES_DIR); \
	$(INSERTION) --cell good --slow $(INSERTION_CASE_SS) --fast $(INSERTION_CASE_FF) --database case.odb \
	  --out $$case/good.tsv > $$case/good.out 2>&1 || status=1; \
	for line in '^good\s+SS\s+clk_flops\s+6\s+302.0\s+250.0\s+310.0\s+extracted$$' \
	            '^good\s+FF\s+clk_reg_flops\s+2\s+103.0\s+90.0\s+104.0\s+extracted$$'; do \
	  if ! grep -Eq "$$line" $$case/good.tsv; then echo "insertion-table-cases: the good case has no line $$line" >&2; status=1; fi; \
	done; \
	sed 's/^good\t/other\t/' $$case/good.tsv > $$case/other.tsv; \
	if ! $(INSERTION) --rst $$case/good.rst --run 'the case run' $$case/good.tsv $$case/other.tsv > $$case/rst.out 2>&1 \
	   || ! grep -Eq '^All ``clk`` flops +302.0 ps +192.0 ps +302.0 ps +192.0 ps$$' $$case/good.rst \
	   || ! grep -q '^.. Generated by scripts/insertion_table.py' $$case/good.rst; then \
	  echo "insertion-table-cases: the table of two cells lacks its rows or its generator" >&2; status=1; \
	fi; \
	head -n -1 $(INSERTION_CASE_FF) > $$case/short_ff.tsv; \
	grep -v ' register_port_flops ' $(INSERTION_CASE_FF) > $$case/no_reg_ff.tsv; \
	for entry in "$(INSERTION_CASE_SS):the FF figures were measured at SS" \
	             "$$case/short_ff.tsv:the measurement did not finish" \
	             "$$case/no_reg_ff.tsv:FF: no sinks among the Register-port flops"; do \
	  fast=$${entry%%:*}; message=$${entry#*:}; \
	  if $(INSERTION) --cell bad --slow $(INSERTION_CASE_SS) --fast $$fast --database case.odb \
	       --out $$case/bad.tsv > $$case/bad.out 2>&1; then \
	    echo "insertion-table-cases: $$fast was not refused" >&2; status=1; \
	  elif ! grep -q "insertion table: FAIL: .*$$message" $$case/bad.out; then \
	    echo "insertion-table-cases: $$fast failed without the message '$$message'" >&2; status=1; \
	  else grep 'insertion table: FAIL' $$case/bad.out; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Register-to-register hold at FF against the reserve of a metal-only change
# ----------------------------------------------------------------------------
HOLD_RESERVE_PS         ?= 5
# sign-off's extraction against the own one on register paths near the bound,
# measured by make extraction-gap (release 1.4 layouts: 2.1 and 3.8 ps)
EXTRACTION_ALLOWANCE_PS_nene_dau     := 3
EXTRACTION_ALLOWANCE_PS_nene_dau4    := 4
EXTRACTION_ALLOWANCE_PS_nene_dau4_1g := 4
EXTRACTION_ALLOWANCE_PS ?= $(EXTRACTION_ALLOWANCE_PS_$(CONFIG))

.PHONY: hold-margin
hold-margin: $(CLOCK_FIGURES) scripts/hold_margin.tcl
	status=0; \
	for mode in func shift; do \
	  CORNER=ff INPUT_DB=$(abspath $(FIGURES_DB)) SDC_FILE=$(CURDIR)/constraints/$(SDC_NAME).$$mode.sdc \
	  SPEF_FILE=$(abspath $(CHECKS_DIR))/clock/$(FIGURES_STAGE)_ff.spef \
	  HOLD_RESERVE_PS=$(HOLD_RESERVE_PS) EXTRACTION_ALLOWANCE_PS=$(EXTRACTION_ALLOWANCE_PS) \
	  OUT_FILE=$(abspath $(CHECKS_DIR))/clock/hold_margin_$$mode.tsv \
	  $(CHECK_LAYOUT) -log $(CHECKS_DIR)/clock/hold_margin_$$mode.log scripts/hold_margin.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock and slack on own against sign-off parasitics, at FF and SS
# ----------------------------------------------------------------------------
# The layout is timed on the parasitics that the sign-off run extracted from
# it and on those of the own checks, one corner a session, and this timer is
# held to the sign-off timing of the same run.
GAP_SIGNOFF_RUN ?= build/signoff/$(DESIGN)
GAP_DIR         := $(CHECKS_DIR)/extraction_gap

.PHONY: extraction-gap
extraction-gap: $(FIGURES_DB) scripts/extraction_gap.tcl scripts/extraction_gap.py $(SDC_FUNC) $(SETTINGS) $(CLOSURE)
	mkdir -p $(GAP_DIR)
	status=0; \
	for corner in FF SS; do \
	  rm -f $(GAP_DIR)/$$corner.*; \
	  CORNER=$$corner INPUT_DB=$(abspath $(FIGURES_DB)) SIGNOFF_SPEF=$(abspath $(GAP_SIGNOFF_RUN))/parasitics/$$corner.spef \
	  OUT_FILE=$(abspath $(GAP_DIR))/$$corner.tsv \
	  $(CHECK_LAYOUT) -log $(GAP_DIR)/$$corner.log scripts/extraction_gap.tcl || { status=1; continue; }; \
	  python3 scripts/extraction_gap.py --figures $(GAP_DIR)/$$corner.tsv \
	    --signoff-timing $(GAP_SIGNOFF_RUN)/timing/func/$$corner/sta.tsv > $(GAP_DIR)/$$corner.txt || status=1; \
	  cat $(GAP_DIR)/$$corner.txt; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Size of every unit, from the synthesized netlist and the placed layout
# ----------------------------------------------------------------------------
UNIT_SIZE_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
UNIT_SIZE_DEF     ?= $(BUILD)/final/$(DESIGN).def
UNIT_SIZE_FINAL   ?= $(BUILD)/final/$(DESIGN).v
UNIT_SIZE_DIR     := $(CHECKS_DIR)/unit_size
UNIT_SIZE          = python3 scripts/unit_size.py --platform $(PLATFORM_DIR)

.PHONY: unit-size unit-size-cases

unit-size: $(UNIT_SIZE_NETLIST) $(UNIT_SIZE_DEF) $(UNIT_SIZE_FINAL) scripts/unit_size.py
	mkdir -p $(UNIT_SIZE_DIR)
	$(UNIT_SIZE) --netlist $(UNIT_SIZE_NETLIST) $(if $(UNIT_SIZE_DEF),--def $(UNIT_SIZE_DEF)) \
	  $(if $(and $(UNIT_SIZE_DEF),$(UNIT_SIZE_FINAL)),--final $(UNIT_SIZE_FINAL)) > $(UNIT_SIZE_DIR)/units.rst
	$(UNIT_SIZE) --netlist $(UNIT_SIZE_NETLIST) --by module > $(UNIT_SIZE_DIR)/modules.rst
	$(UNIT_SIZE) --netlist $(UNIT_SIZE_NETLIST) --by instance > $(UNIT_SIZE_DIR)/instances.rst
	cat $(UNIT_SIZE_DIR)/units.rst

# The good case passes with its port buffer, hold buffer and tie cell in the
# write-back and its tree buffer shared, and each bad case must fail with its
# own message, so that a crash does not count as a refusal. The spare case
# adds one island and a tree buffer for its flop to the good layout: the
# units keep their figures, the spares stand on their own row and the
# buffer serves the spares. So does a port buffer after the spare flop that
# ends a scan chain. A cell named like a spare of no known kind must
# be refused.
UNIT_SIZE_CASES := unknown_instance.v:'lies in no known unit' \
                   unparsed_line.v:'cannot parse' \
                   unknown_cell.def:'comes from no known step' \
                   final_missing.v:'final netlist does not match the layout'

unit-size-cases: scripts/unit_size.py
	mkdir -p $(UNIT_SIZE_DIR)/cases
	$(UNIT_SIZE) --netlist tests/cases/unit_size_good.v --def tests/cases/unit_size_good.def \
	  --final tests/cases/unit_size_good_final.v > $(UNIT_SIZE_DIR)/cases/good.rst
	status=0; \
	if ! grep -Eq '^writeback +3 +1 +0 +1 +0 +1 +0 +6$$' $(UNIT_SIZE_DIR)/cases/good.rst \
	   || ! grep -Eq '^shared by units +0 +0 +1 +0 +0 +0 +0 +1$$' $(UNIT_SIZE_DIR)/cases/good.rst; then \
	  echo "unit-size-cases: the good case put its port, hold, tie or tree cell in the wrong unit" >&2; status=1; \
	fi; \
	for entry in $(UNIT_SIZE_CASES); do \
	  file=$${entry%%:*}; message=$${entry#*:}; \
	  case $$file in \
	    *.def) inputs="--netlist tests/cases/unit_size_good.v --def tests/cases/unit_size_$$file" ;; \
	    final_*) inputs="--netlist tests/cases/unit_size_good.v --def tests/cases/unit_size_good.def \
	                     --final tests/cases/unit_size_$$file" ;; \
	    *)     inputs="--netlist tests/cases/unit_size_$$file" ;; \
	  esac; \
	  if $(UNIT_SIZE) $$inputs > $(UNIT_SIZE_DIR)/cases/$$file.out 2>&1; then \
	    echo "unit-size-cases: $$file was not refused" >&2; status=1; \
	  elif ! grep -q "unit size: FAIL: .*$$message" $(UNIT_SIZE_DIR)/cases/$$file.out; then \
	    echo "unit-size-cases: $$file failed without the message '$$message'" >&2; status=1; \
	  fi; \
	done; \
	spares=$(UNIT_SIZE_DIR)/cases/spares.rst; \
	$(UNIT_SIZE) --netlist tests/cases/unit_size_good.v --def tests/cases/spares/unit_size_spares.def \
	  --final tests/cases/spares/unit_size_spares_final.v > $$spares || status=1; \
	for line in '^writeback +3 +1 +0 +1 +0 +1 +0 +0 +6$$' '^serving spares +0 +0 +1 +0 +0 +0 +0 +0 +1$$' \
	            '^Total +7 +1 +2 +1 +0 +1 +0 +0 +12$$' '^spare cells +0 +0 +0 +0 +0 +0 +0 +4 +4$$' \
	            '^Spare cells +4 +0.5 +no$$' '^Placed cells with spares +16 +2.8$$'; do \
	  if ! grep -Eq "$$line" $$spares; then \
	    echo "unit-size-cases: the spare case has no line $$line" >&2; status=1; \
	  fi; \
	done; \
	$(UNIT_SIZE) --netlist tests/cases/unit_size_good.v --def tests/cases/spares/unit_size_spares_out.def \
	  --final tests/cases/spares/unit_size_spares_out_final.v > $(UNIT_SIZE_DIR)/cases/spares_out.rst || status=1; \
	if ! grep -Eq '^serving spares +0 +1 +1 +0 +0 +0 +0 +0 +2$$' $(UNIT_SIZE_DIR)/cases/spares_out.rst; then \
	  echo "unit-size-cases: the port buffer behind the spare flop does not serve the spares" >&2; status=1; \
	fi; \
	sed 's/spare_01_inv0 /spare_01_inverter0 /' tests/cases/spares/unit_size_spares.def \
	  > $(UNIT_SIZE_DIR)/cases/spare_misnamed.def; \
	if $(UNIT_SIZE) --netlist tests/cases/unit_size_good.v --def $(UNIT_SIZE_DIR)/cases/spare_misnamed.def \
	     > $(UNIT_SIZE_DIR)/cases/spare_misnamed.out 2>&1; then \
	  echo "unit-size-cases: a misnamed spare cell was not refused" >&2; status=1; \
	elif ! grep -q "unit size: FAIL: .*is named as a spare cell but is none" $(UNIT_SIZE_DIR)/cases/spare_misnamed.out; then \
	  echo "unit-size-cases: a misnamed spare cell failed without its message" >&2; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share of the placed cells, whole and by unit
# ----------------------------------------------------------------------------
VT_SHARE_DIR := $(CHECKS_DIR)/vt_share
VT_SHARE      = python3 scripts/vt_share.py --platform $(PLATFORM_DIR)

.PHONY: slvt-share slvt-share-cases

slvt-share: $(UNIT_SIZE_NETLIST) $(UNIT_SIZE_DEF) $(UNIT_SIZE_FINAL) scripts/vt_share.py scripts/unit_size.py
	mkdir -p $(VT_SHARE_DIR)
	$(VT_SHARE) --netlist $(UNIT_SIZE_NETLIST) --def $(UNIT_SIZE_DEF) --final $(UNIT_SIZE_FINAL) \
	  --limit-pct $(SLVT_LIMIT_PCT) | tee $(VT_SHARE_DIR)/units.rst; test $${PIPESTATUS[0]} -eq 0

# The good layout has three SLVT cells among its eleven placed cells (27.27%)
# and must pass. The bad one turns one more inverter to SLVT (36.36%) and
# must fail.
VT_CASE_DIR := tests/cases/flavours

slvt-share-cases: scripts/vt_share.py scripts/unit_size.py $(VT_CASE_DIR)/vt_share.def $(VT_CASE_DIR)/vt_share_final.v
	mkdir -p $(VT_SHARE_DIR)/cases
	status=0; \
	case=$(VT_SHARE_DIR)/cases; \
	if ! $(VT_SHARE) --netlist tests/cases/unit_size_good.v --def $(VT_CASE_DIR)/vt_share.def \
	       --final $(VT_CASE_DIR)/vt_share_final.v --limit-pct $(SLVT_LIMIT_PCT) > $$case/good.rst 2>&1 \
	   || ! grep -q '^slvt share: PASS: 27.27 % of 11 placed cells' $$case/good.rst \
	   || ! grep -Eq '^writeback +3 +3 +6 +50.00$$' $$case/good.rst \
	   || ! grep -Eq '^Hold buffers +0 +1 +1 +100.00$$' $$case/good.rst; then \
	  echo "slvt-share-cases: the good case did not pass with its figures" >&2; status=1; \
	fi; \
	sed 's/ _000003_ INVx1_ASAP7_75t_L / _000003_ INVx1_ASAP7_75t_SL /' $(VT_CASE_DIR)/vt_share.def > $$case/over.def; \
	if $(VT_SHARE) --netlist tests/cases/unit_size_good.v --def $$case/over.def \
	     --final $(VT_CASE_DIR)/vt_share_final.v --limit-pct $(SLVT_LIMIT_PCT) > $$case/over.rst 2>&1; then \
	  echo "slvt-share-cases: the layout over the limit was not refused" >&2; status=1; \
	elif ! grep -q '^slvt share: FAIL: 36.36 % of 11 placed cells' $$case/over.rst; then \
	  echo "slvt-share-cases: the layout over the limit failed without its figure" >&2; status=1; \
	else grep '^slvt share: FAIL' $$case/over.rst; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Workload power by group of cells, from the sign-off power run
# ----------------------------------------------------------------------------
POWER_RUN       ?= build/signoff/$(DESIGN)
POWER_SPLIT_DIR := $(CHECKS_DIR)/power_split
POWER_SPLIT      = python3 scripts/power_split.py --platform $(PLATFORM_DIR)

.PHONY: power-split power-split-cases

power-split: $(POWER_RUN)/power/instances.tsv $(UNIT_SIZE_NETLIST) $(UNIT_SIZE_DEF) scripts/power_split.py
	mkdir -p $(POWER_SPLIT_DIR)
	$(POWER_SPLIT) --power $(POWER_RUN)/power/instances.tsv --def $(UNIT_SIZE_DEF) \
	  --netlist $(UNIT_SIZE_NETLIST) --final $(UNIT_SIZE_FINAL) --limits signoff/$(DESIGN).limits.toml \
	  --report $(POWER_RUN)/report.json --groups $(POWER_RUN)/power/clocks.log > $(POWER_SPLIT_DIR)/split.rst
	cat $(POWER_SPLIT_DIR)/split.rst

# The good case must add up to its report, and each bad case must fail with
# its own message. The spare case must add up with its spares and give the
# totals without them, and the flavour case must split its three SLVT cells
# from the LVT ones.
POWER_SPLIT_INPUTS := --def tests/cases/unit_size_good.def --netlist tests/cases/unit_size_good.v
POWER_SPLIT_CASES  := missing.tsv:'misses 1 of the instances of the layout' \
                      unparsed.tsv:'cannot parse' \
                      report_over.json:'does not add up to the sign-off figures power_mw'

power-split-cases: scripts/power_split.py scripts/unit_size.py
	mkdir -p $(POWER_SPLIT_DIR)/cases
	$(POWER_SPLIT) $(POWER_SPLIT_INPUTS) --power tests/cases/power_split_good.tsv \
	  --final tests/cases/unit_size_good_final.v --report tests/cases/power_split_report.json \
	  > $(POWER_SPLIT_DIR)/cases/good.rst
	status=0; \
	if ! grep -Eq '^Total +8.450 +3.410 +0.019 +11.879$$' $(POWER_SPLIT_DIR)/cases/good.rst \
	   || ! grep -Eq '^csr +0 +0.000 +1 +2.101$$' $(POWER_SPLIT_DIR)/cases/good.rst; then \
	  echo "power-split-cases: the good case does not give its total or its ungated register" >&2; status=1; \
	fi; \
	for entry in $(POWER_SPLIT_CASES); do \
	  file=$${entry%%:*}; message=$${entry#*:}; \
	  case $$file in \
	    *.json) inputs="--power tests/cases/power_split_good.tsv --report tests/cases/power_split_$$file" ;; \
	    *)      inputs="--power tests/cases/power_split_$$file" ;; \
	  esac; \
	  if $(POWER_SPLIT) $(POWER_SPLIT_INPUTS) $$inputs > $(POWER_SPLIT_DIR)/cases/$$file.out 2>&1; then \
	    echo "power-split-cases: $$file was not refused" >&2; status=1; \
	  elif ! grep -q "power split: FAIL: .*$$message" $(POWER_SPLIT_DIR)/cases/$$file.out; then \
	    echo "power-split-cases: $$file failed without the message '$$message'" >&2; status=1; \
	  fi; \
	done; \
	spares=$(POWER_SPLIT_DIR)/cases/spares.rst; \
	$(POWER_SPLIT) --def tests/cases/spares/unit_size_spares.def --netlist tests/cases/unit_size_good.v \
	  --power tests/cases/spares/power_split_spares.tsv --final tests/cases/spares/unit_size_spares_final.v \
	  --report tests/cases/spares/power_split_spares_report.json > $$spares || status=1; \
	for line in '^Spare cells +4 +0.5 +0.100 +0.000 +0.002 +0.102$$' '^Total +8.950 +3.710 +0.020 +12.680$$' \
	            '^Total with spares +9.050 +3.710 +0.022 +12.782$$' '^spare cells +0 +0.000 +1 +0.101$$'; do \
	  if ! grep -Eq "$$line" $$spares; then \
	    echo "power-split-cases: the spare case has no line $$line" >&2; status=1; \
	  fi; \
	done; \
	flavours=$(POWER_SPLIT_DIR)/cases/flavours.rst; \
	$(POWER_SPLIT) --def tests/cases/flavours/vt_share.def --netlist tests/cases/unit_size_good.v \
	  --power tests/cases/flavours/power_split_flavours.tsv --final tests/cases/flavours/vt_share_final.v \
	  > $$flavours || status=1; \
	for line in '^LVT +8 +11.220 +0.016 +11.236 +0.14 +51.77$$' '^SLVT +3 +0.640 +0.015 +0.655 +2.29 +48.23$$' \
	            '^Standard cells +11 +11.860 +0.031 +11.891 +0.26 +100.00$$'; do \
	  if ! grep -Eq "$$line" $$flavours; then \
	    echo "power-split-cases: the flavour case has no line $$line" >&2; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan check on cut-down four-lane floorplans
# ----------------------------------------------------------------------------
# Each case holds the macros, the first two rows and the clock pin of a
# four-lane floor, so every case fails somewhere. The spine case must find a
# row beside the clock pin, and each bad case must fail with its own message.
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR)
FLOORPLAN_CASES := clock_gap:'FAIL: clock pin clk at .* no row' \
                   die_wide:'FAIL: die .* not exactly 1.4:1' \
                   die_off_grid:'FAIL: die height .* off the 2.16 um height grid'

.PHONY: floorplan-cases

floorplan-cases: scripts/check_floorplan.py flow/settings.tcl
	mkdir -p $(CHECKS_DIR)/floorplan_cases
	status=0; \
	$(FLOORPLAN_CHECK) --def tests/cases/floorplan_clock_spine.def > $(CHECKS_DIR)/floorplan_cases/clock_spine.out; \
	if [ $$? -ne 1 ] || ! grep -q 'note: clock pin clk at .* nearest free row' $(CHECKS_DIR)/floorplan_cases/clock_spine.out \
	   || grep -q 'FAIL: clock pin' $(CHECKS_DIR)/floorplan_cases/clock_spine.out; then \
	  echo "floorplan-cases: clock_spine found no row beside the clock pin" >&2; status=1; \
	fi; \
	for entry in $(FLOORPLAN_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  $(FLOORPLAN_CHECK) --def tests/cases/floorplan_$$name.def > $(CHECKS_DIR)/floorplan_cases/$$name.out; \
	  if [ $$? -ne 1 ]; then \
	    echo "floorplan-cases: $$name was not refused" >&2; status=1; \
	  elif ! grep -q "$$message" $(CHECKS_DIR)/floorplan_cases/$$name.out; then \
	    echo "floorplan-cases: $$name failed without the message '$$message'" >&2; status=1; \
	  fi; \
	done; \
	exit $$status
