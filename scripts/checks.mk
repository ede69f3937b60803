# ============================================================================
# checks.mk : the project's own sign-off checks
# ============================================================================

# Included by the Makefile after its settings and the tool include, so that
# BUILD, DESIGN, RTL_FILES, PLATFORM_DIR, LAYOUT and FOURSTATE_SIM are known.

CHECKS_DIR    ?= build/checks
SCAN_STAGE    ?= final
FIGURES_STAGE ?= final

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
	python3 scripts/scan_shift.py --netlist $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v \
	  --platform $(PLATFORM_DIR) --work $(CHECKS_DIR)/scan_shift --threads $(THREADS)

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL from unknown state through both resets
# ----------------------------------------------------------------------------
XCHECK_FILES := $(RTL_FILES) tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv \
                tb/cells/ICGx2_ASAP7_75t_L.sv tb/xcheck_tb.sv

xcheck: $(XCHECK_FILES)
	status=0; \
	$(FOURSTATE_SIM) xcheck_tb $(CHECKS_DIR)/xcheck/inside.log "XCHECK PASS" $(XCHECK_FILES) || status=1; \
	$(FOURSTATE_SIM) xcheck_tb $(CHECKS_DIR)/xcheck/core_last.log "XCHECK PASS" $(XCHECK_FILES) +core_last || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Gated clock edges of every lane, bank and station against the stimulus
# ----------------------------------------------------------------------------
.PHONY: clock-gating

CLOCK_GATING_FILES := $(RTL_FILES) tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv \
                      tb/cells/ICGx2_ASAP7_75t_L.sv tb/nene_tb_pkg.sv tb/axi_memory_slave.sv \
                      tb/stream_source.sv tb/register_master.sv tb/clock_gating_tb.sv

clock-gating: $(CLOCK_GATING_FILES)
	$(FOURSTATE_SIM) clock_gating_tb $(CHECKS_DIR)/clock_gating/clock_gating.log "CLOCK GATING PASS" \
	  $(CLOCK_GATING_FILES)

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
	INPUT_DB=$(FIGURES_DB) LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) $(CHECK_LAYOUT) scripts/hold_buffer_area.tcl || status=1; \
	INPUT_DB=$(FIGURES_DB) LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_LAYOUT) scripts/slvt_share.tcl || status=1; \
	python3 scripts/clock_groups.py $(CLOCK_FIGURES) \
	  --insertion-ps $(CLOCK_INSERTION_PS) --skew-ps $(CLOCK_SKEW_PS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock report of the requirements, written into doc/
# ----------------------------------------------------------------------------
clock-report: $(CLOCK_FIGURES) scripts/clock_report.py scripts/clock_groups.py
	python3 scripts/clock_report.py --slow $(CHECKS_DIR)/clock/$(FIGURES_STAGE)_ss.tsv \
	  --fast $(CHECKS_DIR)/clock/$(FIGURES_STAGE)_ff.tsv --sdc $(SDC_FUNC) \
	  --database $(FIGURES_DB) --out doc/clock_report.rst
