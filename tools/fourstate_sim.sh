#!/usr/bin/env bash
# ============================================================================
# fourstate_sim.sh : run one testbench in the four-state simulator
# ============================================================================

# Arguments: any number of --define NAME, then top module, log file, pass
# line, sources and plusargs. The run passes only when the simulator exits 0
# and the log ends on the pass line.
set -u
defines=()
while [ $# -ge 2 ] && [ "$1" = "--define" ]; do
  defines+=("+define+$2")
  shift 2
done
if [ $# -lt 4 ]; then
  echo "usage: $0 [--define NAME]... TOP LOG PASS_LINE FILE... [+PLUSARG...]"
  exit 2
fi
top=$1
log=$2
pass_line=$3
shift 3

mkdir -p "$(dirname "$log")"
poppy sim --top "$top" --seed 1 --threads 1 ${defines[@]+"${defines[@]}"} "$@" >"$log" 2>&1
status=$?

grep -E '^(ERROR|XCHECK|FATAL)' "$log" | head -n 20
last_line=$(tail -n 1 "$log")
if [ $status -ne 0 ] || [ "$last_line" != "$pass_line" ]; then
  echo "four-state simulation: FAIL (exit $status, last line '$last_line'), see $log"
  exit 1
fi
echo "four-state simulation: PASS, see $log"
