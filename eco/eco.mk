# ============================================================================
# eco.mk : patched source copy and synthesis of the ECO
# ============================================================================

# Included by the Makefile after its settings and the tool include. The
# frozen sources stay as they are, and every patch of the ECO is applied to a
# copy of them under build/.

ECO          ?= write_busy
ECO_COPY     := build/eco/$(ECO)
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_TREES    := rtl tb model tests
ECO_SOURCES  := $(sort $(shell find $(ECO_TREES) -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))
ECO_DESIGNS  := $(foreach config,$(CONFIGS),$(ECO_COPY)/$(config).json)
ECO_STAMP    := $(ECO_COPY)/stamps/copy.sha

.PHONY: eco-source eco-model-tests eco-synth

eco-source: $(ECO_DESIGNS)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy is made again only when a source or a patch changes in content.
# The patches go in name order, and a patch that does not apply exactly
# stops the copy, because patch would otherwise leave a partly patched file.
$(ECO_STAMP): FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

# copy_sources FOLDER PATCHES
define copy_sources
	rm -rf $(addprefix $(1)/,$(ECO_TREES))
	mkdir -p $(1)
	@echo "copying $(words $(ECO_SOURCES)) files of $(ECO_TREES) to $(1)"
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(1)
	@for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(1) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
endef

$(ECO_COPY)/copied: $(ECO_STAMP)
	$(call copy_sources,$(ECO_COPY),$(ECO_PATCHES))

# ----------------------------------------------------------------------------
# Design descriptions of the copy
# ----------------------------------------------------------------------------
$(ECO_COPY)/%.json: designs/%.json scripts/eco_design.py $(ECO_COPY)/copied
	python3 scripts/eco_design.py --design $< --copy $(ECO_COPY) --eco $(ECO) --out $@

# ----------------------------------------------------------------------------
# The ECO's bench runs on the frozen RTL
# ----------------------------------------------------------------------------
# Every patch but the RTL's goes to a second copy, and the new runs must fail
# there while the locked runs pass, so the new cases are seen to test the
# change. The sign-off configuration is pointed at that copy.
ECO_FROZEN_COPY := build/eco/$(ECO)_frozen_rtl
ECO_FROZEN_OUT  ?= build/signoff/$(CONFIG)_eco1_frozen_rtl

.PHONY: eco-frozen-rtl-copy eco-frozen-rtl-case
eco-frozen-rtl-copy: $(ECO_FROZEN_COPY)/copied

$(ECO_FROZEN_COPY)/copied: $(ECO_STAMP)
	$(call copy_sources,$(ECO_FROZEN_COPY),$(filter-out %/rtl.patch,$(ECO_PATCHES)))

$(ECO_FROZEN_COPY)/$(CONFIG).json: designs/$(CONFIG).json scripts/eco_design.py $(ECO_FROZEN_COPY)/copied
	python3 scripts/eco_design.py --design $< --copy $(ECO_FROZEN_COPY) --eco $(ECO) --out $@

eco-frozen-rtl-case: $(ECO_FROZEN_COPY)/$(CONFIG).json
	signoff run signoff/$(CONFIG)_eco1.toml -D copy=$(ECO_FROZEN_COPY) --only bench -j $(THREADS) \
	  --out $(ECO_FROZEN_OUT) > $(ECO_FROZEN_OUT).log 2>&1; \
	python3 scripts/eco_runs.py --report $(ECO_FROZEN_OUT)/report.json --design designs/$(CONFIG).json --eco $(ECO)

# ----------------------------------------------------------------------------
# Model tests on the patched model
# ----------------------------------------------------------------------------
eco-model-tests: $(ECO_COPY)/copied
	cd $(ECO_COPY) && python3 -m pytest -q tests

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The synthesis rule of the Makefile runs unchanged, into the ECO folder of
# the configuration. Its file list follows the design description, so it
# reads the patched RTL.
ECO_BUILD ?= $(CONFIG_DIR)/eco1

eco-synth: $(ECO_COPY)/$(CONFIG).json
	$(MAKE) synth CONFIG=$(CONFIG) BUILD=$(ECO_BUILD) DESIGN_JSON=$<
