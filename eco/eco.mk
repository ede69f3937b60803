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

$(ECO_COPY)/patched: $(ECO_STAMP)
	rm -rf $(addprefix $(ECO_COPY)/,$(ECO_TREES))
	mkdir -p $(ECO_COPY)
	@echo "copying $(words $(ECO_SOURCES)) files of $(ECO_TREES) to $(ECO_COPY)"
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_COPY)
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_COPY) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Design descriptions of the copy
# ----------------------------------------------------------------------------
$(ECO_COPY)/%.json: designs/%.json scripts/eco_design.py $(ECO_COPY)/patched
	python3 scripts/eco_design.py --design $< --copy $(ECO_COPY) --eco $(ECO) --out $@

# ----------------------------------------------------------------------------
# Model tests on the patched model
# ----------------------------------------------------------------------------
eco-model-tests: $(ECO_COPY)/patched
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
