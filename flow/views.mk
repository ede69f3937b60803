# ============================================================================
# views.mk : hand-off views and the release copy
# ============================================================================

# Included by the Makefile after its settings and the tool include, so that
# BUILD, DESIGN, SDC_FUNC, SETTINGS and LAYOUT are known.

VIEWS_DIR    ?= build/views
HANDOFF_DIR  ?= build/handoff

FINAL_DB      := $(BUILD)/final/$(DESIGN).odb
FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_GDS     := $(BUILD)/final/$(DESIGN).gds
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v

VIEWS_SDC    := $(VIEWS_DIR)/$(DESIGN).views.sdc
VIEW_CORNERS := ss tt ff
VIEW_FILES   := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).sdc $(VIEWS_DIR)/$(DESIGN).pins.csv \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).lib) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef)

.PHONY: views handoff pin_order_cases

views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Constraints of the views
# ----------------------------------------------------------------------------
# The timing model counts the input driving cell into every arc, so the views
# are written from the functional constraints without set_driving_cell. The
# chip's own drivers then count once.
$(VIEWS_SDC): $(SDC_FUNC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@

# ----------------------------------------------------------------------------
# Timing models, parasitics, abstract
# ----------------------------------------------------------------------------
# view_session CORNER: one layout session with one corner's Liberty. The run
# fails if the final database is rewritten while it reads it.
define view_session
	mkdir -p $(VIEWS_DIR)
	before=$$(sha256sum < $(FINAL_DB)); \
	CORNER=$(1) STAGE_DIR=$(abspath $(VIEWS_DIR)) INPUT_DB=$(abspath $(FINAL_DB)) \
	SDC_VIEWS=$(abspath $(VIEWS_SDC)) \
	$(LAYOUT) -log $(VIEWS_DIR)/views_$(1).log flow/views.tcl || exit 1; \
	if [ "$$before" != "$$(sha256sum < $(FINAL_DB))" ]; then \
	  echo "views: $(FINAL_DB) changed during the $(1) session" >&2; exit 1; \
	fi
	test -s $(VIEWS_DIR)/$(DESIGN).$(1).lib
	test -s $(VIEWS_DIR)/$(DESIGN).$(1).spef
endef

VIEW_INPUTS := $(FINAL_DB) $(VIEWS_SDC) flow/views.tcl $(SETTINGS)

# The SS session also writes the abstract and the constraints as read.
$(VIEWS_DIR)/$(DESIGN).ss.lib $(VIEWS_DIR)/$(DESIGN).ss.spef \
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).sdc &: $(VIEW_INPUTS)
	$(call view_session,ss)
	test -s $(VIEWS_DIR)/$(DESIGN).lef
	test -s $(VIEWS_DIR)/$(DESIGN).sdc

$(VIEWS_DIR)/$(DESIGN).tt.lib $(VIEWS_DIR)/$(DESIGN).tt.spef &: $(VIEW_INPUTS)
	$(call view_session,tt)

$(VIEWS_DIR)/$(DESIGN).ff.lib $(VIEWS_DIR)/$(DESIGN).ff.spef &: $(VIEW_INPUTS)
	$(call view_session,ff)

# ----------------------------------------------------------------------------
# Pin order for the neighbours
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/$(DESIGN).pins.csv: $(FINAL_DB) scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(FINAL_DEF) --out $@

# The pin check passes the aligned case and refuses the other two.
pin_order_cases: scripts/pin_order.py
	mkdir -p $(VIEWS_DIR)/cases
	python3 scripts/pin_order.py --def tests/cases/pin_order_aligned.def --out $(VIEWS_DIR)/cases/aligned.csv
	for name in misaligned truncated; do \
	  if python3 scripts/pin_order.py --def tests/cases/pin_order_$$name.def \
	       --out $(VIEWS_DIR)/cases/$$name.csv; then \
	    echo "pin_order_cases: the $$name case was not refused" >&2; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Release copy
# ----------------------------------------------------------------------------
HANDOFF_FILES := $(VIEW_FILES) $(FINAL_GDS) $(FINAL_NETLIST)

handoff: $(VIEW_FILES) $(FINAL_GDS) $(FINAL_DB)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST.sha256
	cd $(HANDOFF_DIR) && sha256sum --check --quiet MANIFEST.sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"
