# ============================================================================
# grade_bench.mk : locked testbench on the speed grade's netlists
# ============================================================================

# The sign-off command cannot run its gate-level bench on nene_dau4_1g,
# because the locked testbench reaches the grade's top through the adapter
# (dut.u_grade) and the command looks for the top as dut itself. This target
# runs the same bench on the synthesized and the final netlist in its place.

GRADE_SYNTH_NETLIST   ?= $(BUILD)/synth/$(DESIGN).v
GRADE_FINAL_NETLIST   ?= $(BUILD)/final/$(DESIGN).v
GRADE_GATESIM_DIR     ?= $(CHECKS_DIR)/grade_gatesim
GRADE_GATESIM_STARTS  ?= random:1 random:2 random:3 ones
GRADE_GATESIM_TIMEOUT ?= 600

# Run names as the sign-off gives them (test=axi_stalls,seed=1), every entry
# of the bench when empty. The write_busy case assumes the 850 MHz clock
# ratio and fails at 1.000 ns on the RTL too, so grade-gatesim-others runs
# every entry but the listed misses, which its table shows as not run.
GRADE_GATESIM_RUNS    ?=
GRADE_GATESIM_SKIP    ?=
GRADE_GATESIM_MISSES  := test=write_busy

GRADE_GATESIM = python3 scripts/grade_gatesim.py --design $(DESIGN_JSON) --platform $(PLATFORM_DIR) \
                  --threads $(THREADS) --timeout $(GRADE_GATESIM_TIMEOUT) \
                  $(foreach start,$(GRADE_GATESIM_STARTS),--start $(start))

.PHONY: grade-gatesim grade-gatesim-others grade-gatesim-cases

grade-gatesim: scripts/grade_gatesim.py
	$(GRADE_GATESIM) --work $(GRADE_GATESIM_DIR) \
	  --netlist synth=$(GRADE_SYNTH_NETLIST) --netlist final=$(GRADE_FINAL_NETLIST) \
	  --runs "$(GRADE_GATESIM_RUNS)" --skip "$(GRADE_GATESIM_SKIP)"

grade-gatesim-others:
	$(MAKE) grade-gatesim GRADE_GATESIM_SKIP="$(GRADE_GATESIM_MISSES)"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The cut case ties the D pin of one HASH_SEED flop of the synthesized
# netlist low, which the register test must see. A missing netlist must stop
# the target before any build.
GRADE_CASES_DIR := $(GRADE_GATESIM_DIR)/cases
GRADE_CUT_CASE  := tests/cases/grade_gatesim/hash_seed_cut.txt

grade-gatesim-cases: scripts/grade_gatesim.py scripts/netlist_cut.py $(GRADE_CUT_CASE)
	mkdir -p $(GRADE_CASES_DIR)
	python3 scripts/netlist_cut.py --netlist $(GRADE_SYNTH_NETLIST) --case $(GRADE_CUT_CASE) \
	  --out $(GRADE_CASES_DIR)/cut.v
	status=0; \
	if $(GRADE_GATESIM) --work $(GRADE_CASES_DIR)/cut --netlist cut=$(GRADE_CASES_DIR)/cut.v \
	     --runs test=registers > $(GRADE_CASES_DIR)/cut.out 2>&1; then \
	  echo "grade-gatesim-cases: the cut netlist was not refused" >&2; status=1; \
	elif ! grep -Eq '^test=registers +cut +.* FAIL +[0-9]+ +BENCH FAIL registers: register 0038 .*read fffffff7' $(GRADE_CASES_DIR)/cut.out; then \
	  echo "grade-gatesim-cases: the cut netlist failed without HASH_SEED bit 3 read low in the register test" >&2; status=1; \
	fi; \
	if $(GRADE_GATESIM) --work $(GRADE_CASES_DIR)/missing --netlist final=$(GRADE_CASES_DIR)/missing.v \
	     > $(GRADE_CASES_DIR)/missing.out 2>&1; then \
	  echo "grade-gatesim-cases: a missing netlist was not refused" >&2; status=1; \
	elif ! grep -q 'grade gatesim: FAIL: missing netlist' $(GRADE_CASES_DIR)/missing.out; then \
	  echo "grade-gatesim-cases: a missing netlist failed without its message" >&2; status=1; \
	fi; \
	cat $(GRADE_CASES_DIR)/cut.out $(GRADE_CASES_DIR)/missing.out; \
	exit $$status
