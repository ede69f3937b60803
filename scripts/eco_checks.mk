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
GDS_MASKS     = $(PYTHON_EXE) scripts/gds_masks.py --platform $(PLATFORM_DIR) --threads $(THREADS)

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

# ----------------------------------------------------------------------------
# Spare map and reach table
# ----------------------------------------------------------------------------
# The reach table and the picture are committed in doc/. The check fails
# where a placed cell lies further than the reach and its tolerance from
# every island, where an island lacks a planned cell or holds one that is
# not fixed, and where the layout holds no spares.
SPARE_STAGE        ?= final
SPARE_DEF          ?= $(BUILD)/$(SPARE_STAGE)/$(DESIGN).def
SPARE_FINAL        ?= $(BUILD)/$(SPARE_STAGE)/$(DESIGN).v
SPARE_NETLIST      ?= $(BUILD)/synth/$(DESIGN).v
SPARE_REACH_UM     ?= 25
SPARE_TOLERANCE_UM ?= 0
SPARE_REPORT       ?= $(CHECKS_DIR)/spare_reach_$(DESIGN).rst
SPARE_IMAGE        ?= $(CHECKS_DIR)/spares_$(DESIGN).png
SPARE_MAP           = python3 scripts/spare_map.py --platform $(PLATFORM_DIR)

# The labels and highlights of the picture need the tool's window, which
# runs off screen.
SPARE_PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_init -no_splash -exit

.PHONY: spare-map spare-map-cases

spare-map: scripts/spare_map.py scripts/unit_size.py flow/spare_image.tcl
	status=0; \
	$(SPARE_MAP) --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --final $(SPARE_FINAL) \
	  --reach-um $(SPARE_REACH_UM) --tolerance-um $(SPARE_TOLERANCE_UM) --out $(SPARE_REPORT) || status=1; \
	INPUT_DEF=$(abspath $(SPARE_DEF)) IMAGE=$(abspath $(SPARE_IMAGE)) $(SPARE_PICTURE) flow/spare_image.tcl \
	  > $(CHECKS_DIR)/spare_image.log 2>&1 || { cat $(CHECKS_DIR)/spare_image.log; status=1; }; \
	exit $$status

# The good case has two islands and every cell within 25 um of one. Each bad
# case must fail with its own message: a register 37.5 um from the nearest
# island, which passes with a tolerance of 13 um, a layout without spares
# and an island with one spare left movable.
SPARE_CASES_DIR := $(CHECKS_DIR)/spare_map_cases
SPARE_CASE_ARGS := --netlist tests/cases/unit_size_good.v --final tests/cases/spares/spare_map_final.v --reach-um 25
SPARE_MAP_CASES := far:'cell hash_valid.* of top glue lies 37.5 um from island 01, beyond 25 um' \
                   none:'the layout holds no spare_ instances' \
                   loose:'spare spare_02_nand2 is PLACED, not FIXED'

spare-map-cases: scripts/spare_map.py scripts/unit_size.py flow/spare_image.tcl
	mkdir -p $(SPARE_CASES_DIR)
	status=0; \
	if ! $(SPARE_MAP) --def tests/cases/spares/spare_map_good.def $(SPARE_CASE_ARGS) \
	       --out $(SPARE_CASES_DIR)/good.rst > $(SPARE_CASES_DIR)/good.out 2>&1 \
	   || ! grep -Eq '^u_csr +2 +100.0 +10.6 +2 +3 +3 +3 +2 +2 +1 +2 +2 +1 +1$$' $(SPARE_CASES_DIR)/good.rst \
	   || ! grep -Eq '^All cells +11 +100.0 +23.5 +0 +0 +1 +0 +1 ' $(SPARE_CASES_DIR)/good.rst; then \
	  echo "spare-map-cases: the good case did not pass with its reach table" >&2; status=1; \
	fi; \
	if ! $(SPARE_MAP) --def tests/cases/spares/spare_map_far.def $(SPARE_CASE_ARGS) --tolerance-um 13 \
	       --out $(SPARE_CASES_DIR)/tolerated.rst > $(SPARE_CASES_DIR)/tolerated.out 2>&1; then \
	  echo "spare-map-cases: the far register did not pass within its tolerance" >&2; status=1; \
	fi; \
	for entry in $(SPARE_MAP_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  if $(SPARE_MAP) --def tests/cases/spares/spare_map_$$name.def $(SPARE_CASE_ARGS) \
	       --out $(SPARE_CASES_DIR)/$$name.rst > $(SPARE_CASES_DIR)/$$name.out 2>&1; then \
	    echo "spare-map-cases: $$name was not refused" >&2; status=1; \
	  elif ! grep -q "spare map: FAIL: $$message" $(SPARE_CASES_DIR)/$$name.out; then \
	    echo "spare-map-cases: $$name failed without the message '$$message'" >&2; status=1; \
	  fi; \
	done; \
	if ! INPUT_DEF=$(abspath tests/cases/spares/spare_map_good.def) IMAGE=$(abspath $(SPARE_CASES_DIR)/good.png) \
	     $(SPARE_PICTURE) flow/spare_image.tcl > $(SPARE_CASES_DIR)/good_image.log 2>&1 \
	   || ! grep -q '^spare image: 2 islands$$' $(SPARE_CASES_DIR)/good_image.log || [ ! -s $(SPARE_CASES_DIR)/good.png ]; then \
	  echo "spare-map-cases: the good case gave no picture of its two islands" >&2; status=1; \
	fi; \
	if INPUT_DEF=$(abspath tests/cases/spares/spare_map_none.def) IMAGE=$(abspath $(SPARE_CASES_DIR)/none.png) \
	     $(SPARE_PICTURE) flow/spare_image.tcl > $(SPARE_CASES_DIR)/none_image.log 2>&1; then \
	  echo "spare-map-cases: a picture of a layout without spares was not refused" >&2; status=1; \
	fi; \
	exit $$status
