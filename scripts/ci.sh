#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps for every configuration
# ============================================================================
set -u
cd "$(dirname "$0")/.."

CONFIGS=${CONFIGS:-nene_dau nene_dau4 nene_dau4_1g}
BENCH_CONFIGS=${BENCH_CONFIGS:-nene_dau nene_dau4}
THREADS=${THREADS:-8}
CI_CHECKS=${CI_CHECKS:-lock,design,bench,coverage,mutants}
CI_GRADE_CHECKS=${CI_GRADE_CHECKS:-lock,design,bench}
CI_ROOT=build/ci

mkdir -p "$CI_ROOT"

# step LOGDIR NAME COMMAND...: run one step, log it, count it in LOGDIR/count
step() {
  local logs=$1 name=$2
  shift 2
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass $name" >> "$logs/count"
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$logs/summary"
  else
    echo "fail $name" >> "$logs/count"
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
      tail -n 15 "$logs/$name.log"
    } | tee -a "$logs/summary"
  fi
}

has_bench() {
  case " $BENCH_CONFIGS " in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

# ----------------------------------------------------------------------------
# Model and cases of the own checks
# ----------------------------------------------------------------------------
common() {
  local logs=$CI_ROOT/common/logs
  rm -rf "$CI_ROOT/common"
  mkdir -p "$logs"
  step "$logs" model_tests python3 -m pytest -q tests
  step "$logs" model_cases python3 -m model.cases --check
  step "$logs" check_cases make THREADS="$THREADS" unit-size-cases power-split-cases pin_order_cases budget_cases floorplan-cases \
    abstract_cases trial_check_cases slvt-share-cases hold-cells-cases insertion-table-cases abstract-grade-cases
}

# ----------------------------------------------------------------------------
# One configuration: sources, then the flow through global placement
# ----------------------------------------------------------------------------
# A configuration outside BENCH_CONFIGS has the RTL of another (the 1 GHz
# grade has the nene_dau4 core under its own top), so its coverage, mutants
# and clock-gating bench are those of that cell, and its function step takes
# lock, design and its own bench.
configuration() {
  local config=$1 threads=$2
  local build=$CI_ROOT/$config/flow
  local logs=$CI_ROOT/$config/logs
  rm -rf "$CI_ROOT/$config"
  mkdir -p "$logs"

  local checks=$CI_GRADE_CHECKS
  if has_bench "$config"; then
    checks=$CI_CHECKS
  fi
  step "$logs" function signoff run "signoff/$config.toml" -j "$threads" --only "$checks" \
    --out "build/signoff/ci_${config}_function"
  if has_bench "$config"; then
    step "$logs" clock_gating make CONFIG="$config" THREADS="$threads" CHECKS_DIR="$CI_ROOT/$config/checks" \
      clock-gating
  fi
  step "$logs" flow make CONFIG="$config" BUILD="$build" THREADS="$threads" place place_checks

  # The later steps read the placed design. Without it they fail here, and
  # make is not let loose to build the flow a second time.
  local placed=$build/place/$config.def
  if [ ! -f "$placed" ]; then
    for name in floorplan equivalence early; do
      echo "fail $name" >> "$logs/count"
      echo "FAIL $name: $placed missing" | tee -a "$logs/summary"
    done
    return
  fi
  step "$logs" floorplan make CONFIG="$config" BUILD="$build" THREADS="$threads" check
  step "$logs" equivalence make CONFIG="$config" BUILD="$build" THREADS="$threads" equivalence
  step "$logs" early signoff run "signoff/$config.toml" -j "$threads" --early "$placed" \
    --out "build/signoff/ci_${config}_early"
}

# The configurations run side by side. One with a bench of its own takes
# three shares of the threads, and one that shares another's bench two.
shares=0
for config in $CONFIGS; do
  if has_bench "$config"; then shares=$((shares + 3)); else shares=$((shares + 2)); fi
done

common
pids=()
for config in $CONFIGS; do
  weight=2
  if has_bench "$config"; then weight=3; fi
  threads=$(( THREADS * weight / shares ))
  if [ "$threads" -lt 1 ]; then
    threads=1
  fi
  configuration "$config" "$threads" > "$CI_ROOT/$config.out" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
passed=0
failed=0
for part in common $CONFIGS; do
  echo "=== $part"
  logs=$CI_ROOT/$part/logs
  if [ ! -s "$logs/count" ]; then
    echo "FAIL $part: no steps recorded"
    failed=$((failed + 1))
    continue
  fi
  cat "$logs/summary"
  passed=$((passed + $(grep -c '^pass ' "$logs/count")))
  failed=$((failed + $(grep -c '^fail ' "$logs/count")))
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
