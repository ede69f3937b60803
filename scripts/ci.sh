#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps in order, with a count
# ============================================================================
set -u
cd "$(dirname "$0")/.."

DESIGN=${DESIGN:-nene_dau}
THREADS=${THREADS:-8}
CI_CHECKS=${CI_CHECKS:-lock,design,bench}
CI_BUILD=build/ci/flow
LOGS=build/ci/logs

passed=0
failed=0
mkdir -p "$LOGS"

# step NAME COMMAND...: run one step, log it, count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 15 "$LOGS/$name.log"
  fi
}

# ----------------------------------------------------------------------------
# Model and sources
# ----------------------------------------------------------------------------
step model_tests python3 -m pytest -q tests
step model_cases python3 -m model.cases --check
step function signoff run "signoff/$DESIGN.toml" -j "$THREADS" --only "$CI_CHECKS" --out build/signoff/ci_function
step clock_gating make THREADS="$THREADS" clock-gating
step check_cases make THREADS="$THREADS" unit-size-cases pin_order_cases budget_cases

# ----------------------------------------------------------------------------
# Flow through global placement, from a clean build
# ----------------------------------------------------------------------------
rm -rf "$CI_BUILD"
step flow make BUILD="$CI_BUILD" THREADS="$THREADS" place place_checks

# The later steps read the placed design. Without it they fail here, and
# make is not let loose to build the flow a second time.
placed="$CI_BUILD/place/$DESIGN.def"
for name in floorplan equivalence early; do
  if [ ! -f "$placed" ]; then
    failed=$((failed + 1))
    echo "FAIL $name: $placed missing"
  fi
done
if [ -f "$placed" ]; then
  step floorplan make BUILD="$CI_BUILD" THREADS="$THREADS" check
  step equivalence make BUILD="$CI_BUILD" THREADS="$THREADS" equivalence
  step early signoff run "signoff/$DESIGN.toml" -j "$THREADS" --early "$placed" --out build/signoff/ci_early
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
