#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# The top links against abstracts of the partitions as globally placed, so CI places no partition fully.
export ABSTRACT_STAGE=5_1_global
results=build/ci/results.txt
: > "$results"

# Steps may run in the background, so each one appends its verdict to the results file.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

signoff_step() {
  local level=$1
  local only=$2
  shift 2
  signoff run "signoff/$level.toml" --only "$only" --out "build/ci/signoff-$level" "$@"
}

# FUNCTION AND FLOW
# The bench builds take most of the time on one core each, so the sign-off steps and the flow run side by side.
step model-tests python3 -m unittest discover -s model -p 'test_*.py'
step fourstate scripts/fourstate.sh
step check-self-tests make check-self-tests

# Revision B1's RTL is the frozen RTL with the ECO-1 patch, copied into the build folder.
step b1-rtl make b1-rtl
step counters-b1 scripts/counters_tb.sh rtl build/b1/rtl
step counters-self-test scripts/counters_tb.sh self-test build/b1/rtl
step signoff-top signoff_step bfc_top lock,design,bench,coverage,mutants -j 4 &
step signoff-top-b1 signoff_step bfc_top_b1 lock,design,bench,coverage,mutants -j 3 &
step signoff-pipe signoff_step bfc_pipe lock,design,bench,coverage,mutants -j 3 &
step signoff-rebuild signoff_step bfc_rebuild lock,design,bench,coverage,mutants -j 3 &
step flow make -j 2 flow-ci
wait

# CHECKS ON THE PLACED PIPE AND EARLY SIGN-OFF
step floorplan-check make check-floorplan-bfc_pipe
step early-pipe make signoff-early-bfc_pipe
step early-rebuild make signoff-early-bfc_rebuild
step early-top make signoff-early-bfc_top

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: $(sed -n 's/^FAIL //p' "$results" | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
