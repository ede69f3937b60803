# ============================================================================
# eco1.mk : release 1.4.1, the metal-only change on the release 1.4 layout
# ============================================================================

# The change is made on the final database of release 1.4, which the
# Makefile of release 1.4 rebuilds in its own tree (eco.mk). Its final DEF
# must equal the recorded one byte for byte, so the change never lands on
# another base. Every step that belongs to the frozen design (settings,
# corners, constraints, GDS stream and the own checks) runs on the scripts
# of release 1.4 in that tree. The steps of the change itself (plan, spare
# wiring, mask comparison and proofs) are this checkout's.
ECO1_DIR      := $(CONFIG_DIR)/eco1
ECO1_BUILD    := $(ECO1_DIR)/flow
ECO1_PLAN     := $(ECO1_DIR)/plan/$(DESIGN).plan
ECO1_BASE     := $(ECO_BASE_TREE)/build/$(CONFIG)/flow
ECO1_BASE_SUM := designs/$(CONFIG).release14.sha256
ECO1_FINAL    := $(ECO1_BUILD)/final/$(DESIGN).odb
ECO1_STAGES   := synth floorplan grid place cts groute droute window eco

.PHONY: eco1-base-layout eco1-base eco1-plan eco1-layout eco1-gds eco1-masks eco1-own-checks

# The make calls of release 1.4 on the change's own folder take every stage
# output there as done (make -o, by the absolute paths that they are given),
# since the change's final database is no stage of theirs and the base's
# stamps name the base's paths.
ECO1_BUILD_PATH := $(abspath $(ECO1_BUILD))
ECO1_DONE       := $(foreach stage,$(ECO1_STAGES) final,$(foreach kind,odb def v, \
                     -o $(ECO1_BUILD_PATH)/$(stage)/$(DESIGN).$(kind)))
ECO1_MAKE        = $(ECO_BASE_MAKE) BUILD=$(ECO1_BUILD_PATH) ECO1_INNER=1 $(ECO1_DONE)

# ----------------------------------------------------------------------------
# Release 1.4 base
# ----------------------------------------------------------------------------
ECO1_BASE_FILES := $(foreach kind,odb def v gds,$(ECO1_BASE)/final/$(DESIGN).$(kind))

eco1-base-layout: $(ECO1_BASE_FILES)

$(ECO1_BASE_FILES) &: $(ECO_BASE_MARK)
	$(ECO_BASE_MAKE) gds

# base DEF against the recorded hash
eco1-base: $(ECO1_BASE)/final/$(DESIGN).def
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	recorded=$$(grep -v '^#' $(ECO1_BASE_SUM) | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "eco1-base: no hash in $(ECO1_BASE_SUM)"; exit 1; fi; \
	if [ "$$sum" != "$$recorded" ]; then \
	  echo "eco1-base: FAIL: $< is not the release 1.4 base ($$sum, recorded $$recorded)"; exit 1; \
	fi; \
	echo "eco1-base: PASS: $< equals the recorded release 1.4 final DEF"

# ----------------------------------------------------------------------------
# Plan and spare wiring
# ----------------------------------------------------------------------------
eco1-plan: $(ECO1_PLAN)
$(ECO1_PLAN): $(ECO1_BASE)/final/$(DESIGN).def eco/write_busy/plan.py | eco1-base
	mkdir -p $(@D)
	python3 eco/write_busy/plan.py --netlist $(ECO1_BASE)/final/$(DESIGN).v --def $(ECO1_BASE)/final/$(DESIGN).def \
	  --top $(DESIGN) --prefix "$(ECO1_PREFIX_$(CONFIG))" --platform $(PLATFORM_DIR) --out $@

ECO1_PREFIX_nene_dau  :=
ECO1_PREFIX_nene_dau4 := u_dau.

# The stages before the change are copies of the base's outputs, so that no
# make call in the change's folder can write into the base. The wiring
# script reads the settings, corners, hooks and constraints of release 1.4.
eco1-layout: $(ECO1_FINAL)
$(ECO1_FINAL): $(ECO1_PLAN) $(ECO1_BASE)/final/$(DESIGN).odb flow/eco_spares.tcl $(ECO_BASE_MARK)
	mkdir -p $(ECO1_BUILD)
	for stage in $(ECO1_STAGES); do \
	  rm -rf $(ECO1_BUILD)/$$stage && mkdir -p $(ECO1_BUILD)/$$stage && \
	  cp -p $(ECO1_BASE)/$$stage/$(DESIGN).* $(ECO1_BUILD)/$$stage/ || exit 1; \
	done
	cp -rp $(ECO1_BASE)/synth/hints $(ECO1_BUILD)/synth/
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) INPUT_DB=$(abspath $(ECO1_BASE)/final/$(DESIGN).odb) PLAN_FILE=$(abspath $(ECO1_PLAN)) \
	FLOW_DIR=$(abspath $(ECO_BASE_TREE))/flow LAYOUT_HOOKS_FILE=$(abspath $(ECO_BASE_TREE))/tools/layout_hooks.tcl \
	SDC_FUNC=$(abspath $(ECO_BASE_TREE))/constraints/nene_dau.func.sdc \
	$(LAYOUT) -log $(@D)/eco_spares.log flow/eco_spares.tcl

# the GDS stream of release 1.4
eco1-gds: $(ECO1_FINAL)
	$(ECO1_MAKE) gds

# ----------------------------------------------------------------------------
# Proofs against the patched RTL
# ----------------------------------------------------------------------------
# The spare flop that holds ERROR.WRITE_BUSY takes the name of its RTL
# register in the proof's copy of the netlist, and the proof reads the hints
# of the patched synthesis.
ECO1_REGISTER_nene_dau  := u_csr.error_q[6]
ECO1_REGISTER_nene_dau4 := u_dau.u_csr.error_q[6]
ECO1_SYNTH_NAME = $$(python3 -c 'import re, sys; print(re.search(re.escape(sys.argv[2]) + r"\$$\S*", open(sys.argv[1]).read()).group(0))' \
                    $(ECO_BUILD)/synth/$(DESIGN).v '$(ECO1_REGISTER_$(CONFIG))')
ECO1_RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_COPY)/$(CONFIG).json)

# run_eco1_equivalence NETLIST WORK
define run_eco1_equivalence
	$(EQUIVALENCE) --netlist $(1) --synth-dir $(ECO_BUILD)/synth --work $(2) \
	  --top $(DESIGN) --parameters "$(PARAMETERS)" --platform $(PLATFORM_DIR) --threads $(THREADS) \
	  --register "$$(awk -F'\t' '$$1=="flop"{print $$2}' $(ECO1_PLAN))=$(ECO1_SYNTH_NAME)" $(ECO1_RTL)
endef

.PHONY: eco1-equivalence eco1-equivalence-case
eco1-equivalence: $(ECO1_FINAL) $(ECO_COPY)/$(CONFIG).json
	$(call run_eco1_equivalence,$(ECO1_BUILD)/final/$(DESIGN).v,$(ECO1_DIR)/equivalence)

# The same proof, which passes on the change's netlist, must not pass on the
# netlist with the clear of WRITE_BUSY on bit 5. Only a proof passes, so an
# answer of "no proof" refuses it as well as "not equivalent" does.
eco1-equivalence-case: $(ECO1_FINAL) $(ECO_COPY)/$(CONFIG).json tests/cases/eco/wrong_connection.py
	mkdir -p $(ECO1_DIR)/cases
	python3 tests/cases/eco/wrong_connection.py --netlist $(ECO1_BUILD)/final/$(DESIGN).v --plan $(ECO1_PLAN) \
	  --prefix "$(ECO1_PREFIX_$(CONFIG))" --out $(ECO1_DIR)/cases/wrong_connection.v
	if $(call run_eco1_equivalence,$(ECO1_DIR)/cases/wrong_connection.v,$(ECO1_DIR)/cases/equivalence) \
	     > $(ECO1_DIR)/cases/equivalence.log 2>&1; then \
	  echo "eco1-equivalence-case: FAIL: the netlist with a wrong connection was proved equal"; exit 1; \
	elif ! grep -q 'equivalence: eqcheck exit [1-9]' $(ECO1_DIR)/cases/equivalence.log; then \
	  echo "eco1-equivalence-case: FAIL: the proof did not run"; tail -n 5 $(ECO1_DIR)/cases/equivalence.log; exit 1; \
	fi; \
	echo "eco1-equivalence-case: PASS: the netlist with the clear on bit 5 is refused ($$(grep -o 'eqcheck exit [0-9], .*' $(ECO1_DIR)/cases/equivalence.log))"

# ----------------------------------------------------------------------------
# Masks and own checks
# ----------------------------------------------------------------------------
# Layer by layer against the base: base layers equal, changed masks listed
eco1-masks: eco1-gds $(ECO1_BASE)/final/$(DESIGN).gds
	$(MAKE) gds-masks MASKS_FIRST=$(ECO1_BASE)/final/$(DESIGN).gds MASKS_SECOND=$(ECO1_BUILD)/final/$(DESIGN).gds \
	  MASKS_TABLE=$(ECO1_DIR)/masks.rst

# The own checks of release 1.4 (its make own-checks), each in a make call
# of its own in the release tree, on the change's layout and with the
# patched RTL where they simulate it. Register hold at FF is held to 0 ps
# plus the extraction allowance, since the 5 ps reserve was for this change.
ECO1_OWN_CHECKS := scan-shift xcheck clock-gating figures pins-check clock-report,clock-stages hold-margin \
                   unit-size spare-map handoff views-check views-budgets views-cases \
                   route-trial,route-trial-cases release-equivalence
ECO1_CHECK_MAKE  = $(ECO1_MAKE) CHECKS_DIR=$(abspath $(ECO1_DIR))/checks VIEWS_DIR=$(abspath $(ECO1_DIR))/views \
                   HANDOFF_DIR=$(shell realpath -m --relative-to=$(ECO_BASE_TREE) $(ECO1_DIR)/handoff) \
                   HOLD_RESERVE_PS=0 RTL_FILES="$(ECO_RTL)"

eco1-own-checks: eco1-gds $(ECO_COPY)/$(CONFIG).json
	status=0; \
	for check in $(ECO1_OWN_CHECKS); do \
	  $(ECO1_CHECK_MAKE) $${check//,/ } || status=1; \
	done; \
	exit $$status
