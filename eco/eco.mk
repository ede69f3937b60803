# ============================================================================
# eco.mk : release 1.4 sources, patched copy and synthesis of the ECO
# ============================================================================

# Included by the Makefile after its settings and the tool include. The ECO
# of release 1.4.1 stands on release 1.4, whose layouts chips were built
# with. Its sources are taken from git into build/, and every patch of the
# ECO is applied to a copy of them there, so main's own sources never enter
# the ECO line.

ECO          ?= write_busy
ECO_CONFIGS  := nene_dau nene_dau4
ECO_COPY     := build/eco/$(ECO)
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_TREES    := rtl tb model tests
ECO_DESIGNS  := $(foreach config,$(ECO_CONFIGS),$(ECO_COPY)/$(config).json)
ECO_STAMP    := $(ECO_COPY)/stamps/copy.sha

.PHONY: eco-release eco-source eco-model-tests eco-synth eco-rtl-compare eco-rtl-compare-case

# ----------------------------------------------------------------------------
# Release 1.4 tree
# ----------------------------------------------------------------------------
# The whole tree of the commit, by hash, since a clone may lack the tags.
# Its own Makefile builds the base layouts under its own build/ folder,
# which lies inside this one. A tree of another commit is removed whole,
# base layouts included, because they belong to that commit.
ECO_BASE_COMMIT ?= 8e7a146
ECO_BASE_TREE   := build/release14
ECO_BASE_MARK   := $(ECO_BASE_TREE)/commit

eco-release: $(ECO_BASE_MARK)

$(ECO_BASE_MARK): FORCE
	@set -o pipefail; \
	if [ "$$(cat $@ 2>/dev/null)" != "$(ECO_BASE_COMMIT)" ]; then \
	  echo "archiving commit $(ECO_BASE_COMMIT) to $(ECO_BASE_TREE)"; \
	  mkdir -p $(dir $(ECO_BASE_TREE)); \
	  part=$$(mktemp -d $(ECO_BASE_TREE).XXXXXX) && \
	  git archive $(ECO_BASE_COMMIT) | tar -x -C $$part && \
	  echo $(ECO_BASE_COMMIT) > $$part/commit && \
	  rm -rf $(ECO_BASE_TREE) && mv -T $$part $(ECO_BASE_TREE) || { rm -rf $$part; exit 1; }; \
	fi

# A make call in the release tree sees none of this Makefile's settings:
# the variables of the command line and of the environment that its
# Makefiles take with ?= are cleared, and the configuration, threads and
# platform are given again. Its release equivalence takes the release 1.1
# RTL from git, which the tree holds no repository for.
ECO_BASE_CLEAR := MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL BUILD CONFIG DESIGN_JSON RTL_FILES PARAMETERS \
                  SYNTHESIS_TOOL LAYOUT_TOOL PICTURE_TOOL RELEASE_COMMIT CHECKS_DIR VIEWS_DIR HANDOFF_DIR \
                  FINAL_DIR SIGNOFF_FLAGS OWN_CHECK_FLAGS HOLD_RESERVE_PS EQUIVALENCE_NETLIST ECO ECO_BUILD
ECO_BASE_MAKE   = env $(addprefix -u ,$(ECO_BASE_CLEAR)) GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
                  $(MAKE) --no-print-directory -C $(ECO_BASE_TREE) CONFIG=$(CONFIG) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy is made again only when the release commit or a patch changes.
# The patches go in name order, and a patch that does not apply exactly
# stops the copy, because patch would otherwise leave a partly patched file.
eco-source: $(ECO_DESIGNS)

$(ECO_STAMP): $(ECO_BASE_MARK) FORCE
	@$(STAMP) $@ $(ECO_PATCHES) --value "release $(ECO_BASE_COMMIT)"

# copy_sources FOLDER PATCHES
define copy_sources
	rm -rf $(addprefix $(1)/,$(ECO_TREES))
	mkdir -p $(1)
	@echo "copying $(ECO_TREES) of commit $(ECO_BASE_COMMIT) to $(1)"
	@tar -C $(ECO_BASE_TREE) -cf - $(ECO_TREES) | tar -xf - -C $(1)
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
# Written from the release 1.4 descriptions, whose bench has the locked runs
# without the ECO's, and pointed at the release 1.4 flow settings and
# constraints in the tree.
ECO_DESIGN = python3 scripts/eco_design.py --design $(ECO_BASE_TREE)/designs/$(1).json --copy $(2) \
               --flow $(ECO_BASE_TREE) --eco $(ECO) --out $(3)

$(ECO_COPY)/%.json: scripts/eco_design.py $(ECO_COPY)/copied
	$(call ECO_DESIGN,$*,$(ECO_COPY),$@)

# ----------------------------------------------------------------------------
# RTL of the copy against main's
# ----------------------------------------------------------------------------
# Release 2.0 holds the change in rtl/ and tb/, so the RTL and bench of each
# ECO configuration must equal main's of the same cell, file for file and
# byte for byte, with the same runs. Where they do, main's bench and mutants
# of that lane count cover the ECO configuration too. The case changes one
# byte of one file in a copy and must be refused.
ECO_RTL_COMPARE := python3 scripts/eco_rtl.py
ECO_RTL_CASE    := build/eco/cases/rtl_compare

eco-rtl-compare: $(ECO_DESIGNS) scripts/eco_rtl.py
	status=0; \
	for config in $(ECO_CONFIGS); do \
	  $(ECO_RTL_COMPARE) --copy $(ECO_COPY)/$$config.json --main designs/$$config.json || status=1; \
	done; \
	exit $$status

eco-rtl-compare-case: $(ECO_COPY)/nene_dau.json scripts/eco_rtl.py
	rm -rf $(ECO_RTL_CASE)
	mkdir -p $(ECO_RTL_CASE)
	sed '$$s/$$/ /' $(ECO_COPY)/rtl/csr.sv > $(ECO_RTL_CASE)/csr.sv
	sed 's|"$(ECO_COPY)/rtl/csr.sv"|"$(ECO_RTL_CASE)/csr.sv"|' $(ECO_COPY)/nene_dau.json > $(ECO_RTL_CASE)/nene_dau.json
	if $(ECO_RTL_COMPARE) --copy $(ECO_RTL_CASE)/nene_dau.json --main designs/nene_dau.json > $(ECO_RTL_CASE)/out.txt 2>&1; then \
	  echo "eco-rtl-compare-case: FAIL: a copy with one byte more in csr.sv was passed"; exit 1; \
	elif ! grep -q "eco rtl: FAIL: .*csr.sv differs from rtl/csr.sv" $(ECO_RTL_CASE)/out.txt; then \
	  echo "eco-rtl-compare-case: FAIL: the changed copy failed without naming csr.sv"; cat $(ECO_RTL_CASE)/out.txt; exit 1; \
	fi; \
	echo "eco-rtl-compare-case: PASS: $$(grep 'eco rtl: FAIL' $(ECO_RTL_CASE)/out.txt)"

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

$(ECO_FROZEN_COPY)/$(CONFIG).json: scripts/eco_design.py $(ECO_FROZEN_COPY)/copied
	$(call ECO_DESIGN,$(CONFIG),$(ECO_FROZEN_COPY),$@)

eco-frozen-rtl-case: $(ECO_FROZEN_COPY)/$(CONFIG).json
	signoff run signoff/$(CONFIG)_eco1.toml -D copy=$(ECO_FROZEN_COPY) --only bench -j $(THREADS) \
	  --out $(ECO_FROZEN_OUT) > $(ECO_FROZEN_OUT).log 2>&1; \
	python3 scripts/eco_runs.py --report $(ECO_FROZEN_OUT)/report.json \
	  --design $(ECO_BASE_TREE)/designs/$(CONFIG).json --eco $(ECO)

# ----------------------------------------------------------------------------
# Model tests on the patched model
# ----------------------------------------------------------------------------
eco-model-tests: $(ECO_COPY)/copied
	cd $(ECO_COPY) && python3 -m pytest -q tests

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The synthesis rule of release 1.4 runs in its tree, with its script and
# constraints, into the ECO folder of the configuration, on the patched RTL
# of the copy.
ECO_BUILD ?= $(CONFIG_DIR)/eco1
ECO_RTL    = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
               $(ECO_COPY)/$(CONFIG).json $(CURDIR))

eco-synth: $(ECO_COPY)/$(CONFIG).json
	$(ECO_BASE_MAKE) BUILD=$(abspath $(ECO_BUILD)) DESIGN_JSON=$(abspath $<) RTL_FILES="$(ECO_RTL)" synth
