# ============================================================================
# eco_checks.mk : spare-cell and metal-only ECO checks
# ============================================================================

# Included by the Makefile after checks.mk, so that BUILD, DESIGN,
# CHECKS_DIR and PLATFORM_DIR are known. These targets read the files that
# they are given and never start the flow. The GDS scripts need a Python
# with the klayout module.
PYTHON_EXE ?= python3

.PHONY: gds-masks gds-masks-cases

# ----------------------------------------------------------------------------
# Masks of two GDS files of one cell
# ----------------------------------------------------------------------------
# MASKS_FIRST is the earlier release and MASKS_SECOND the later one. The
# check fails where a base layer or a placed cell differs, and the table
# lists the routing masks that changed.
MASKS_FIRST  ?=
MASKS_SECOND ?=
MASKS_TABLE  ?= $(CHECKS_DIR)/gds_masks/masks.rst
GDS_MASKS     = $(PYTHON_EXE) scripts/gds_masks.py --platform $(PLATFORM_DIR)

gds-masks: scripts/gds_masks.py
	@if [ -z "$(MASKS_FIRST)" ] || [ -z "$(MASKS_SECOND)" ]; then \
	  echo "gds-masks: FAIL: set MASKS_FIRST and MASKS_SECOND to the two GDS files" >&2; exit 1; fi
	mkdir -p $(dir $(MASKS_TABLE))
	$(GDS_MASKS) $(MASKS_FIRST) $(MASKS_SECOND) --out $(MASKS_TABLE)

# The cases are copies of a routed GDS: one with a standard cell moved by
# one site, which must fail on its base layers, and two that must pass, one
# with an M3 wire made longer and one with a via added on an M1 pin, whose
# M1 pad lies inside the pin and so leaves M1 unchanged.
MASKS_CASE_GDS  ?= $(BUILD)/final/$(DESIGN).gds
MASKS_CASES_DIR := $(CHECKS_DIR)/gds_masks/cases

gds-masks-cases: scripts/gds_masks.py tests/cases/gds_masks/edit_gds.py
	mkdir -p $(MASKS_CASES_DIR)
	$(PYTHON_EXE) tests/cases/gds_masks/edit_gds.py $(MASKS_CASE_GDS) --platform $(PLATFORM_DIR) \
	  --moved $(MASKS_CASES_DIR)/moved.gds --wire $(MASKS_CASES_DIR)/wire.gds --via $(MASKS_CASES_DIR)/via.gds
	status=0; \
	if ! $(GDS_MASKS) $(MASKS_CASE_GDS) $(MASKS_CASE_GDS) > $(MASKS_CASES_DIR)/same.out 2>&1 \
	   || ! grep -q '^Routing masks that change: none$$' $(MASKS_CASES_DIR)/same.out; then \
	  echo "gds-masks-cases: the GDS against itself did not pass unchanged" >&2; status=1; \
	fi; \
	if ! $(GDS_MASKS) $(MASKS_CASE_GDS) $(MASKS_CASES_DIR)/wire.gds > $(MASKS_CASES_DIR)/wire.out 2>&1 \
	   || ! grep -q '^Routing masks that change: M3$$' $(MASKS_CASES_DIR)/wire.out; then \
	  echo "gds-masks-cases: the longer M3 wire did not pass with M3 alone changed" >&2; status=1; \
	fi; \
	if ! $(GDS_MASKS) $(MASKS_CASE_GDS) $(MASKS_CASES_DIR)/via.gds > $(MASKS_CASES_DIR)/via.out 2>&1 \
	   || ! grep -q '^Routing masks that change: V1 M2$$' $(MASKS_CASES_DIR)/via.out \
	   || ! grep -Eq '^M1 drawing +19/0 +base .* unchanged$$' $(MASKS_CASES_DIR)/via.out; then \
	  echo "gds-masks-cases: the via on an M1 pin did not pass with V1 and M2 changed and M1 unchanged" >&2; status=1; \
	fi; \
	if $(GDS_MASKS) $(MASKS_CASE_GDS) $(MASKS_CASES_DIR)/moved.gds > $(MASKS_CASES_DIR)/moved.out 2>&1; then \
	  echo "gds-masks-cases: the moved cell was not refused" >&2; status=1; \
	elif ! grep -q 'gds masks: FAIL: base layer Active drawing (11/0) differs at' $(MASKS_CASES_DIR)/moved.out \
	   || ! grep -q 'gds masks: FAIL: an instance of .* is only in the second file' $(MASKS_CASES_DIR)/moved.out; then \
	  echo "gds-masks-cases: the moved cell failed without naming its layer and place" >&2; status=1; \
	fi; \
	exit $$status
