# ============================================================================
# eco1.mk : release 1.4.1, the metal-only change on the release 1.4 layout
# ============================================================================

# The change is made on the final database of release 1.4, which make
# rebuilds from the same sources. Its final DEF must equal the recorded one
# byte for byte, so the change never lands on another base.
ECO1_DIR      := $(CONFIG_DIR)/eco1
ECO1_BUILD    := $(ECO1_DIR)/flow
ECO1_PLAN     := $(ECO1_DIR)/plan/$(DESIGN).plan
ECO1_BASE_SUM := designs/$(CONFIG).release14.sha256
ECO1_FINAL    := $(ECO1_BUILD)/final/$(DESIGN).odb
ECO1_STAGES   := synth floorplan grid place cts groute droute window eco

.PHONY: eco1-base eco1-plan eco1-layout eco1-gds eco1-masks eco1-own-checks

# base DEF against the recorded hash
eco1-base: $(BUILD)/final/$(DESIGN).def
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	recorded=$$(grep -v '^#' $(ECO1_BASE_SUM) | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "eco1-base: no hash in $(ECO1_BASE_SUM)"; exit 1; fi; \
	if [ "$$sum" != "$$recorded" ]; then \
	  echo "eco1-base: FAIL: $< is not the release 1.4 base ($$sum, recorded $$recorded)"; exit 1; \
	fi; \
	echo "eco1-base: PASS: $< equals the recorded release 1.4 final DEF"

eco1-plan: $(ECO1_PLAN)
$(ECO1_PLAN): $(BUILD)/final/$(DESIGN).def eco/write_busy/plan.py | eco1-base
	mkdir -p $(@D)
	python3 eco/write_busy/plan.py --netlist $(BUILD)/final/$(DESIGN).v --def $(BUILD)/final/$(DESIGN).def \
	  --top $(DESIGN) --prefix "$(ECO1_PREFIX_$(CONFIG))" --platform $(PLATFORM_DIR) --out $@

ECO1_PREFIX_nene_dau  :=
ECO1_PREFIX_nene_dau4 := u_dau.

# The stages before the change are those of the base, linked, with their
# stamps, so that make in the change's folder finds them done.
eco1-layout: $(ECO1_FINAL)
$(ECO1_FINAL): $(ECO1_PLAN) $(BUILD)/final/$(DESIGN).odb flow/eco_spares.tcl $(SETTINGS) $(CLOSURE) $(CORNERS)
	mkdir -p $(ECO1_BUILD)
	for stage in $(ECO1_STAGES); do ln -sfn $(abspath $(BUILD))/$$stage $(ECO1_BUILD)/$$stage; done
	rm -rf $(ECO1_BUILD)/stamps && cp -rp $(BUILD)/stamps $(ECO1_BUILD)/stamps
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) INPUT_DB=$(abspath $(BUILD)/final/$(DESIGN).odb) PLAN_FILE=$(abspath $(ECO1_PLAN)) \
	SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	$(LAYOUT) -log $(@D)/eco_spares.log flow/eco_spares.tcl

eco1-gds: $(ECO1_FINAL)
	$(MAKE) BUILD=$(ECO1_BUILD) gds

# Layer by layer against the base: base layers equal, changed masks listed
eco1-masks: eco1-gds
	$(MAKE) gds-masks MASKS_FIRST=$(BUILD)/final/$(DESIGN).gds MASKS_SECOND=$(ECO1_BUILD)/final/$(DESIGN).gds \
	  MASKS_TABLE=$(ECO1_DIR)/masks.rst

eco1-own-checks: eco1-gds
	$(MAKE) BUILD=$(ECO1_BUILD) CHECKS_DIR=$(ECO1_DIR)/checks VIEWS_DIR=$(ECO1_DIR)/views \
	  HANDOFF_DIR=$(ECO1_DIR)/handoff own-checks
