# ============================================================================
# views.mk : hand-off views, the release copy and their checks
# ============================================================================

# Included by the Makefile after its settings and the tool include, so that
# BUILD, DESIGN, SETTINGS, PLATFORM_DIR, LAYOUT and STREAM are known.

VIEWS_DIR    ?= $(CONFIG_DIR)/views
HANDOFF_DIR  ?= $(CONFIG_DIR)/handoff
FINAL_DIR    ?= $(BUILD)/final

FINAL_DB      := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
VIEW_FILES   := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).pins.csv \
                $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

.PHONY: views handoff views-check views-budgets views-cases pin_order_cases budget_cases abstract_cases

views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Constraints read by the view sessions
# ----------------------------------------------------------------------------
# The timing model counts the input driving cell into every arc, so the views
# are written from the constraints without set_driving_cell. The chip's own
# drivers then count once.
SESSION_SDC_DIR := $(VIEWS_DIR)/session

$(SESSION_SDC_DIR)/$(DESIGN).%.sdc: constraints/$(SDC_NAME).%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@

# ----------------------------------------------------------------------------
# Timing models, parasitics, abstract and constraints
# ----------------------------------------------------------------------------
# view_session CORNER MODE SDC: one layout session with one corner's Liberty.
# The run fails if the final database is rewritten while it reads it.
define view_session
	mkdir -p $(VIEWS_DIR)
	before=$$(sha256sum < $(FINAL_DB)); \
	CORNER=$(1) MODE=$(2) STAGE_DIR=$(abspath $(VIEWS_DIR)) INPUT_DB=$(abspath $(FINAL_DB)) \
	SDC_VIEWS=$(abspath $(3)) \
	$(LAYOUT) -log $(VIEWS_DIR)/views_$(1)_$(2).log flow/views.tcl || exit 1; \
	if [ "$$before" != "$$(sha256sum < $(FINAL_DB))" ]; then \
	  echo "views: $(FINAL_DB) changed during the $(1) $(2) session" >&2; exit 1; \
	fi
	test -s $(VIEWS_DIR)/$(DESIGN).$(1).$(2).ports.tsv
endef

VIEW_INPUTS := $(FINAL_DB) flow/views.tcl flow/port_figures.tcl $(SETTINGS)

# The SS session extracts the parasitics and writes the functional
# constraints as read. The other sessions time from those constraints, so
# that every view counts from one reference register.
$(VIEWS_DIR)/$(DESIGN).ss.lib $(VIEWS_DIR)/$(DESIGN).ss.spef \
$(VIEWS_DIR)/$(DESIGN).func.sdc $(VIEWS_DIR)/$(DESIGN).ss.func.ports.tsv &: \
  $(VIEW_INPUTS) $(SESSION_SDC_DIR)/$(DESIGN).func.sdc
	$(call view_session,ss,func,$(SESSION_SDC_DIR)/$(DESIGN).func.sdc)
	test -s $(VIEWS_DIR)/$(DESIGN).ss.lib
	test -s $(VIEWS_DIR)/$(DESIGN).ss.spef
	test -s $(VIEWS_DIR)/$(DESIGN).func.sdc

$(VIEWS_DIR)/$(DESIGN).shift.sdc $(VIEWS_DIR)/$(DESIGN).ss.shift.ports.tsv &: \
  $(VIEW_INPUTS) $(SESSION_SDC_DIR)/$(DESIGN).shift.sdc $(VIEWS_DIR)/$(DESIGN).ss.spef
	$(call view_session,ss,shift,$(SESSION_SDC_DIR)/$(DESIGN).shift.sdc)
	test -s $(VIEWS_DIR)/$(DESIGN).shift.sdc

$(VIEWS_DIR)/$(DESIGN).%.lib $(VIEWS_DIR)/$(DESIGN).%.spef $(VIEWS_DIR)/$(DESIGN).%.func.ports.tsv &: \
  $(VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN).func.sdc
	$(call view_session,$*,func,$(VIEWS_DIR)/$(DESIGN).func.sdc)
	test -s $(VIEWS_DIR)/$(DESIGN).$*.lib
	test -s $(VIEWS_DIR)/$(DESIGN).$*.spef

# ----------------------------------------------------------------------------
# Abstract with a channel to every pin
# ----------------------------------------------------------------------------
# The session also leaves the closed abstract, as release 1.0 wrote it, and
# the drawn metal of the edge band in $(VIEWS_DIR)/abstract.
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CLOSED_LEF   := $(VIEWS_DIR)/abstract/$(DESIGN).closed.lef

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DB) flow/abstract.tcl $(SETTINGS)
	mkdir -p $(VIEWS_DIR)
	before=$$(sha256sum < $(FINAL_DB)); \
	STAGE_DIR=$(abspath $(VIEWS_DIR)) INPUT_DB=$(abspath $(FINAL_DB)) \
	$(LAYOUT) -log $(VIEWS_DIR)/abstract.log flow/abstract.tcl || exit 1; \
	if [ "$$before" != "$$(sha256sum < $(FINAL_DB))" ]; then \
	  echo "views: $(FINAL_DB) changed during the abstract session" >&2; exit 1; \
	fi
	test -s $@
	test -s $(CLOSED_LEF)

# The channel check passes the clear case and refuses a pin inside an
# obstruction, an obstruction nearer than the spacing and a pin off the
# edge.
abstract_cases: scripts/check_views.py
	python3 scripts/check_views.py --lef tests/cases/abstract_channels_clear.lef --tech $(TECH_LEF)
	for case in covered narrow inland; do \
	  if python3 scripts/check_views.py --lef tests/cases/abstract_channels_$$case.lef --tech $(TECH_LEF); then \
	    echo "abstract_cases: the $$case case was not refused" >&2; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Abstract of the speed grade against its base cell
# ----------------------------------------------------------------------------
# A chip takes the speed grade in the tile slot of its base cell, so both
# abstracts must have the same size, pins and obstruction layers under cell
# names of their own. The grade's SLVT cells add their implant layers over
# the core, where no chip route or pin meets them, so those two may differ.
GRADE_CELL      ?= nene_dau4_1g
GRADE_BASE_CELL ?= nene_dau4
GRADE_LEF       ?= build/$(GRADE_CELL)/handoff/$(GRADE_CELL).lef
GRADE_BASE_LEF  ?= build/$(GRADE_BASE_CELL)/handoff/$(GRADE_BASE_CELL).lef
GRADE_IMPLANTS  := SLVTN SLVTP
ABSTRACT_GRADE   = python3 scripts/compare_abstracts.py --allow-layer $(GRADE_IMPLANTS)

.PHONY: abstract-grade abstract-grade-cases signoff-abstract-grade

abstract-grade: scripts/compare_abstracts.py
	$(ABSTRACT_GRADE) --lef $(GRADE_LEF) --base $(GRADE_BASE_LEF) --cell $(GRADE_CELL) --base-cell $(GRADE_BASE_CELL)

# The grade case differs from its base in its cell name, the shapes of an
# obstruction and the SLVT implants, and must pass. Each bad case changes
# the grade case once and must fail with its own message.
GRADE_CASE_DIR := tests/cases/abstract_grade
GRADE_CASES    := moved:'pin m_axi_awvalid moved: M5 (12.792, 19.788)' \
                  pin_layer:'pin pt_out_data\[0\]: on M4 against M6' \
                  obstruction_layer:'obstruction layer M9 only in nene_dau4$$' \
                  same_name:'both abstracts name their cell nene_dau4,'

abstract-grade-cases: scripts/compare_abstracts.py
	mkdir -p $(VIEWS_DIR)/cases
	$(ABSTRACT_GRADE) --lef $(GRADE_CASE_DIR)/grade.lef --base $(GRADE_CASE_DIR)/base.lef \
	  --cell nene_dau4_1g --base-cell nene_dau4
	status=0; \
	for entry in $(GRADE_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  if $(ABSTRACT_GRADE) --lef $(GRADE_CASE_DIR)/$$name.lef --base $(GRADE_CASE_DIR)/base.lef \
	       > $(VIEWS_DIR)/cases/abstract_grade_$$name.out 2>&1; then \
	    echo "abstract-grade-cases: the $$name case was not refused" >&2; status=1; \
	  elif ! grep -q "^abstract grade: $$message" $(VIEWS_DIR)/cases/abstract_grade_$$name.out; then \
	    echo "abstract-grade-cases: the $$name case failed without the message '$$message'" >&2; status=1; \
	  else grep "^abstract grade: FAIL" $(VIEWS_DIR)/cases/abstract_grade_$$name.out; fi; \
	done; \
	exit $$status

# Both cells are signed off before their abstracts are compared, so that
# make -j2 signoff never reads an abstract that is being written.
signoff: signoff-abstract-grade
signoff-abstract-grade: signoff-$(GRADE_CELL) signoff-$(GRADE_BASE_CELL)
	status=0; \
	$(MAKE) abstract-grade || status=1; \
	$(MAKE) abstract-grade-cases || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pin order for the neighbours, from the released abstract
# ----------------------------------------------------------------------------
PIN_ORDER := python3 scripts/pin_order.py --settings flow/settings.tcl

# The abstract must hold every pin where the committed pin table puts it.
$(VIEWS_DIR)/$(DESIGN).pins.csv: $(VIEWS_DIR)/$(DESIGN).lef scripts/pin_order.py flow/settings.tcl $(PIN_TABLE)
	$(PIN_ORDER) --lef $< --table $(PIN_TABLE) --out $@

# The pin check passes the aligned cases and refuses the others. Against a
# pin table it must refuse a pin one track off, a pin that the table does not
# list and a table pin that the layout lacks, each with its own message. The
# table check must refuse a pin off its track, two pins on one track, shapes
# that overlap and a layer of the wrong direction.
PIN_TABLE_CHECK := python3 scripts/pin_table.py --def tests/cases/pin_table_tracks.def --tech $(TECH_LEF)
PIN_ORDER_TABLE_CASES := moved:'pt_out_data\[1\] moved: at 2.3200 um, the table has 2.3840 um' \
                         unlisted:'m_axi_wlast is in the layout but not in the pin table' \
                         absent:'s_axis_tvalid of the pin table is missing from the layout'
PIN_TABLE_CASES := off_track:'is off the M6 tracks' same_track:'under the pitch' \
                   overlap:'shapes overlap' wrong_layer:'not a vertical layer'

pin_order_cases: scripts/pin_order.py scripts/pin_table.py
	mkdir -p $(VIEWS_DIR)/cases
	$(PIN_ORDER) --def tests/cases/pin_order_aligned.def --out $(VIEWS_DIR)/cases/aligned_def.csv
	$(PIN_ORDER) --lef tests/cases/pin_order_aligned.lef --out $(VIEWS_DIR)/cases/aligned_lef.csv
	for case in misaligned.def truncated.def misaligned.lef wrong_edge.lef; do \
	  if $(PIN_ORDER) --$${case#*.} tests/cases/pin_order_$$case --out $(VIEWS_DIR)/cases/$$case.csv; then \
	    echo "pin_order_cases: the $$case case was not refused" >&2; exit 1; \
	  fi; \
	done
	$(PIN_ORDER) --def tests/cases/pin_order_aligned.def --table tests/cases/pin_order_table.csv \
	  --out $(VIEWS_DIR)/cases/table.csv
	$(PIN_TABLE_CHECK) --table tests/cases/pin_order_table.csv
	$(PIN_TABLE_CHECK) --lef tests/cases/pin_order_aligned.lef --release case --commit none --centre clk \
	  --out $(VIEWS_DIR)/cases/pass_block.pins.csv
	status=0; \
	for entry in $(PIN_ORDER_TABLE_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  if $(PIN_ORDER) --def tests/cases/pin_order_aligned.def --table tests/cases/pin_order_table_$$name.csv \
	       --out $(VIEWS_DIR)/cases/table_$$name.csv > $(VIEWS_DIR)/cases/table_$$name.out 2>&1; then \
	    echo "pin_order_cases: the table case $$name was not refused" >&2; status=1; \
	  elif ! grep -q "$$message" $(VIEWS_DIR)/cases/table_$$name.out; then \
	    echo "pin_order_cases: the table case $$name failed without the message '$$message'" >&2; status=1; \
	  else grep "pin_order: .*$$message" $(VIEWS_DIR)/cases/table_$$name.out; fi; \
	done; \
	for entry in $(PIN_TABLE_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  if $(PIN_TABLE_CHECK) --table tests/cases/pin_table_$$name.csv > $(VIEWS_DIR)/cases/pin_table_$$name.out 2>&1; then \
	    echo "pin_order_cases: the pin table case $$name was not refused" >&2; status=1; \
	  elif ! grep -q "$$message" $(VIEWS_DIR)/cases/pin_table_$$name.out; then \
	    echo "pin_order_cases: the pin table case $$name failed without the message '$$message'" >&2; status=1; \
	  else grep "pin_table: .*$$message" $(VIEWS_DIR)/cases/pin_table_$$name.out; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Release copy
# ----------------------------------------------------------------------------
HANDOFF_FILES := $(VIEW_FILES) $(FINAL_GDS) $(FINAL_NETLIST)

handoff: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST.sha256
	cd $(HANDOFF_DIR) && sha256sum --check --quiet MANIFEST.sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Release copy read back
# ----------------------------------------------------------------------------
# Case analysis holds scan_en in both modes, so it alone may stay untimed.
# Inputs that nothing reads are counted apart.
VIEWS_UNTIMED   := scan_en
CHECK_DIR       := $(VIEWS_DIR)/check
VIEW_CHECK       = python3 scripts/check_views.py --untimed $(VIEWS_UNTIMED)

# check_session CORNER MODE OUT SDC SPEF: the views in a fresh layout session
check_session = mkdir -p $(3) && CORNER=$(1) MODE=$(2) STAGE_DIR=$(abspath $(3)) FLOW_DIR=$(CURDIR)/flow \
  VIEW_LEF=$(abspath $(HANDOFF_DIR)/$(DESIGN).lef) VIEW_LIB=$(abspath $(HANDOFF_DIR)/$(DESIGN).$(1).lib) \
  VIEW_NETLIST=$(abspath $(HANDOFF_DIR)/$(DESIGN).v) VIEW_SDC=$(abspath $(4)) VIEW_SPEF=$(abspath $(5)) \
  $(LAYOUT) -log $(3)/check_$(1)_$(2).log flow/views_check.tcl

# check_args CORNER MODE DIR SDC SPEF: what the read-back of one session must show
check_args = --written $(VIEWS_DIR)/$(DESIGN).$(1).$(2).ports.tsv --read $(3)/$(DESIGN).$(1).$(2).ports.tsv \
  --log $(3)/check_$(1)_$(2).log --sdc $(4) \
  --expect-read $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).$(1).lib $(HANDOFF_DIR)/$(DESIGN).v $(4) $(5)

views-check: handoff scripts/check_views.py scripts/check_gds.py flow/views_check.tcl flow/port_figures.tcl
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  sdc=$(HANDOFF_DIR)/$(DESIGN).func.sdc; spef=$(HANDOFF_DIR)/$(DESIGN).$$corner.spef; \
	  $(call check_session,$${corner},func,$(CHECK_DIR),$$sdc,$$spef) || status=1; \
	  $(VIEW_CHECK) $(call check_args,$${corner},func,$(CHECK_DIR),$$sdc,$$spef) || status=1; \
	done; \
	sdc=$(HANDOFF_DIR)/$(DESIGN).shift.sdc; spef=$(HANDOFF_DIR)/$(DESIGN).ss.spef; \
	$(call check_session,ss,shift,$(CHECK_DIR),$$sdc,$$spef) || status=1; \
	$(VIEW_CHECK) $(call check_args,ss,shift,$(CHECK_DIR),$$sdc,$$spef) || status=1; \
	python3 scripts/check_views.py --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  --outline $(VIEWS_DIR)/$(DESIGN).ss.func.ports.tsv --tech $(TECH_LEF) || status=1; \
	$(PIN_ORDER) --lef $(HANDOFF_DIR)/$(DESIGN).lef --table $(PIN_TABLE) --out $(CHECK_DIR)/$(DESIGN).pins.csv || status=1; \
	cmp $(CHECK_DIR)/$(DESIGN).pins.csv $(HANDOFF_DIR)/$(DESIGN).pins.csv || status=1; \
	$(STREAM) scripts/check_gds.py -rd gds_file=$(HANDOFF_DIR)/$(DESIGN).gds \
	  -rd lef_file=$(HANDOFF_DIR)/$(DESIGN).lef -rd netlist_file=$(HANDOFF_DIR)/$(DESIGN).v || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Timing model against the neighbours' budgets
# ----------------------------------------------------------------------------
# Port budgets of the specification, section 9.3, as input or output delay
# in ps against the mean register clock arrival.
PORT_BUDGETS := s_axis_*=470 m_axi_*=530 pt_in_*=590 pt_out_*=590

BUDGET_CHECK := python3 scripts/check_budgets.py $(foreach budget,$(PORT_BUDGETS),--budget '$(budget)')

# The budgets bind at SS. TT and FF are checked too, for hold against the
# minimum delay of 0. At every corner the late arcs are held to flat setup
# and the early arcs to flat hold.
views-budgets: handoff scripts/check_budgets.py
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(BUDGET_CHECK) --cell $(DESIGN) --liberty $(HANDOFF_DIR)/$(DESIGN).$$corner.lib --sdc $(HANDOFF_DIR)/$(DESIGN).func.sdc \
	    --figures $(VIEWS_DIR)/$(DESIGN).$$corner.func.ports.tsv \
	    --out $(VIEWS_DIR)/$(DESIGN).$$corner.budgets.tsv || status=1; \
	done; \
	exit $$status

# The small models of tests/cases: one within its budgets, one over, one
# with a port missing, one with an early arc later than flat timing, flat
# figures far better than the model and a flat setup slack below it
budget_cases: scripts/check_budgets.py
	mkdir -p $(VIEWS_DIR)/cases
	$(BUDGET_CHECK) --liberty tests/cases/budgets_within.lib --sdc tests/cases/budgets.sdc \
	  --figures tests/cases/budgets_figures.tsv --out $(VIEWS_DIR)/cases/budgets_within.tsv
	for case in over missing early; do \
	  if $(BUDGET_CHECK) --liberty tests/cases/budgets_$$case.lib --sdc tests/cases/budgets.sdc \
	       --figures tests/cases/budgets_figures.tsv --out $(VIEWS_DIR)/cases/budgets_$$case.tsv; then \
	    echo "budget_cases: the $$case case was not refused" >&2; exit 1; \
	  fi; \
	done
	if $(BUDGET_CHECK) --liberty tests/cases/budgets_within.lib --sdc tests/cases/budgets.sdc \
	     --figures tests/cases/budgets_figures_far.tsv --out $(VIEWS_DIR)/cases/budgets_far.tsv; then \
	  echo "budget_cases: a model more pessimistic than the derate spread was not refused" >&2; exit 1; \
	fi
	if $(BUDGET_CHECK) --liberty tests/cases/budgets_within.lib --sdc tests/cases/budgets.sdc \
	     --figures tests/cases/budgets_figures_late.tsv --out $(VIEWS_DIR)/cases/budgets_late.tsv; then \
	  echo "budget_cases: a late arc more optimistic than flat setup was not refused" >&2; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Checks seen to refuse bad views
# ----------------------------------------------------------------------------
# Each case spoils one view of the release copy, and its check must fail.
CASES_DIR := $(VIEWS_DIR)/cases

views-cases: handoff pin_order_cases budget_cases abstract_cases scripts/check_views.py scripts/check_gds.py
	mkdir -p $(CASES_DIR)
	status=0; \
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/$(DESIGN).func.sdc; } > $(CASES_DIR)/sourcing.sdc; \
	sdc=$(CASES_DIR)/sourcing.sdc; spef=$(HANDOFF_DIR)/$(DESIGN).ss.spef; \
	$(call check_session,ss,func,$(CASES_DIR)/sourcing,$$sdc,$$spef); \
	if $(VIEW_CHECK) $(call check_args,ss,func,$(CASES_DIR)/sourcing,$$sdc,$$spef); then \
	  echo "views-cases: an SDC that sources a script was not refused" >&2; status=1; fi; \
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$(DESIGN).ss.spef) * 3 / 4 )) $(HANDOFF_DIR)/$(DESIGN).ss.spef \
	  > $(CASES_DIR)/short.spef; \
	sdc=$(HANDOFF_DIR)/$(DESIGN).func.sdc; spef=$(CASES_DIR)/short.spef; \
	$(call check_session,ss,func,$(CASES_DIR)/short,$$sdc,$$spef); \
	if $(VIEW_CHECK) $(call check_args,ss,func,$(CASES_DIR)/short,$$sdc,$$spef); then \
	  echo "views-cases: a SPEF cut short was not refused" >&2; status=1; fi; \
	awk '/^  OBS/ { obs = 1 } obs && /LAYER M8 / { drop = 1; next } drop && /LAYER|END/ { drop = 0 } !drop' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(CASES_DIR)/open.lef; \
	if python3 scripts/check_views.py --lef $(CASES_DIR)/open.lef \
	     --outline $(VIEWS_DIR)/$(DESIGN).ss.func.ports.tsv; then \
	  echo "views-cases: an abstract with an open layer was not refused" >&2; status=1; fi; \
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[3]).clear(); layout.write(sys.argv[2])' \
	  $(HANDOFF_DIR)/$(DESIGN).gds $(CASES_DIR)/hollow.gds TAPCELL_ASAP7_75t_L; \
	if $(STREAM) scripts/check_gds.py -rd gds_file=$(CASES_DIR)/hollow.gds \
	     -rd lef_file=$(HANDOFF_DIR)/$(DESIGN).lef -rd netlist_file=$(HANDOFF_DIR)/$(DESIGN).v; then \
	  echo "views-cases: a GDS with a cell left empty was not refused" >&2; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Chip-level route to every pin of the abstract
# ----------------------------------------------------------------------------
# A top level a little larger than the block holds the block and faces each
# of its signal pins with a top pin at the top's edge. The router must join
# every pair with no violation in either of its reports, and the routed DEF
# is read back for opens. The top has no timing views, which global route
# warns of twice (GRT-0300, GRT-0301).
TRIAL_DIR   ?= $(VIEWS_DIR)/trial
TRIAL_CHECK := python3 scripts/check_route_trial.py --tech $(TECH_LEF) --allow-warning GRT-0300 GRT-0301
TRIAL_FILES := scripts/trial_top.py scripts/check_route_trial.py flow/route_trial.tcl $(SETTINGS)

# route_trial NAME LEF: the trial of one abstract in $(TRIAL_DIR)/NAME
route_trial = mkdir -p $(TRIAL_DIR)/$(1) && \
  python3 scripts/trial_top.py --lef $(2) --out $(TRIAL_DIR)/$(1)/top.def && \
  STAGE_DIR=$(abspath $(TRIAL_DIR)/$(1)) TRIAL_LEF=$$(realpath -s $(2)) TRIAL_DEF=$(abspath $(TRIAL_DIR)/$(1)/top.def) \
  $(LAYOUT) -log $(TRIAL_DIR)/$(1)/route_trial.log flow/route_trial.tcl && \
  $(TRIAL_CHECK) --lef $(2) --def $(TRIAL_DIR)/$(1)/route_trial.def --log $(TRIAL_DIR)/$(1)/route_trial.log \
    --drc $(TRIAL_DIR)/$(1)/route_drc.rpt $(TRIAL_DIR)/$(1)/check_drc.rpt

# trial_check_case DEF: the check of the handoff trial on a spoiled DEF
trial_check_case = $(TRIAL_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(1) \
  --log $(TRIAL_DIR)/handoff/route_trial.log \
  --drc $(TRIAL_DIR)/handoff/route_drc.rpt $(TRIAL_DIR)/handoff/check_drc.rpt

.PHONY: route-trial route-trial-cases trial_check_cases

route-trial: handoff $(TRIAL_FILES)
	$(call route_trial,handoff,$(HANDOFF_DIR)/$(DESIGN).lef)

# The check passes a small routed top of tests/cases and refuses it with a
# net stopped short, with a violation in the report and with a warning in
# the log.
TRIAL_CASE = $(TRIAL_CHECK) --lef tests/cases/abstract_channels_clear.lef

trial_check_cases: scripts/check_route_trial.py
	$(TRIAL_CASE) --def tests/cases/route_trial_routed.def --log tests/cases/route_trial.log \
	  --drc tests/cases/route_trial_clean.rpt
	for case in "open.def route_trial.log clean.rpt" "routed.def route_trial.log violation.rpt" \
	            "routed.def route_trial_warning.log clean.rpt"; do \
	  set -- $$case; \
	  if $(TRIAL_CASE) --def tests/cases/route_trial_$$1 --log tests/cases/$$2 --drc tests/cases/route_trial_$$3; then \
	    echo "trial_check_cases: the case $$case was not refused" >&2; exit 1; \
	  fi; \
	done

# The closed abstract, as release 1.0 wrote it, must fail the trial on
# violations and the channel check. The check must also refuse the handoff
# trial's DEF with one net cut short and with one net left unrouted.
# TRIAL_LEFS names more abstracts that must fail the trial, such as a
# released one.
TRIAL_LEFS ?=

route-trial-cases: route-trial trial_check_cases $(CLOSED_LEF) scripts/check_views.py
	mkdir -p $(TRIAL_DIR)/cases
	status=0; \
	index=0; \
	for lef in $(CLOSED_LEF) $(TRIAL_LEFS); do \
	  index=$$((index + 1)); \
	  ( $(call route_trial,cases/lef$$index,$$lef) ) > $(TRIAL_DIR)/cases/lef$$index.out 2>&1; \
	  if ! grep -q ': [1-9][0-9]* violations$$' $(TRIAL_DIR)/cases/lef$$index.out; then \
	    echo "route-trial-cases: the trial on $$lef was not refused for violations" >&2; status=1; fi; \
	  if python3 scripts/check_views.py --lef $$lef --tech $(TECH_LEF) > /dev/null 2>&1; then \
	    echo "route-trial-cases: the channels of $$lef were not refused" >&2; status=1; fi; \
	  tail -n 4 $(TRIAL_DIR)/cases/lef$$index.out; \
	done; \
	python3 -c 'import re, sys; head, nets = open(sys.argv[1]).read().split("\nNETS ", 1); \
	  cut = re.sub(r"(\+ ROUTED \S+ \( (\S+) (\S+) \)) \( [^)]*\)", r"\1 ( \2 \3 )", nets, count=1); \
	  bare = re.sub(r"\s*\+ ROUTED [^;]*;", " ;", nets, count=1); \
	  open(sys.argv[2], "w").write(head + "\nNETS " + cut); open(sys.argv[3], "w").write(head + "\nNETS " + bare)' \
	  $(TRIAL_DIR)/handoff/route_trial.def $(TRIAL_DIR)/cases/open.def $(TRIAL_DIR)/cases/unrouted.def; \
	for case in open unrouted; do \
	  if $(call trial_check_case,$(TRIAL_DIR)/cases/$$case.def); then \
	    echo "route-trial-cases: the $$case case was not refused" >&2; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Output arcs traced, flat and through the model
# ----------------------------------------------------------------------------
# Each corner's report of the flat layout and of the model in a small top
# level that puts the constraints' load on the traced outputs.
TRACE_PORTS ?= m_axi_wdata[15] m_axi_wstrb[3]
TRACE_LOAD  ?= 5
TRACE_DIR   := $(VIEWS_DIR)/trace

.PHONY: model-trace
model-trace: handoff flow/model_trace.tcl
	for corner in $(VIEW_CORNERS); do \
	  mkdir -p $(TRACE_DIR)/$$corner; \
	  TRACE_MODE=flat CORNER=$$corner STAGE_DIR=$(abspath $(TRACE_DIR))/$$corner TRACE_PORTS='$(TRACE_PORTS)' \
	    INPUT_DB=$(abspath $(FINAL_DB)) SDC_VIEWS=$(abspath $(SESSION_SDC_DIR)/$(DESIGN).func.sdc) \
	    VIEW_SPEF=$(abspath $(HANDOFF_DIR)/$(DESIGN).$$corner.spef) \
	    $(LAYOUT) -log $(TRACE_DIR)/$$corner/flat.log flow/model_trace.tcl || exit 1; \
	  TRACE_MODE=model CORNER=$$corner STAGE_DIR=$(abspath $(TRACE_DIR))/$$corner TRACE_PORTS='$(TRACE_PORTS)' \
	    TRACE_LOAD=$(TRACE_LOAD) VIEW_LIB=$(abspath $(HANDOFF_DIR)/$(DESIGN).$$corner.lib) \
	    $(LAYOUT) -log $(TRACE_DIR)/$$corner/model.log flow/model_trace.tcl || exit 1; \
	  grep -h -e '^Endpoint' -e 'data arrival time' -e 'reconvergence' -e '(out)' -e 'u_tile/' \
	    $(TRACE_DIR)/$$corner/flat.rpt $(TRACE_DIR)/$$corner/model.rpt > $(TRACE_DIR)/$$corner/summary.txt; \
	done
