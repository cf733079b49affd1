#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# The top links against abstracts of the partitions as globally placed, so CI places no partition fully.
export ABSTRACT_STAGE=5_1_global
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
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

# FUNCTION
step model-tests python3 -m unittest discover -s model -p 'test_*.py'
step signoff-top signoff_step bfc_top lock,design,bench,mutants
step signoff-pipe signoff_step bfc_pipe lock,design,bench
step signoff-rebuild signoff_step bfc_rebuild lock,design,bench

# FLOW
step flow make flow-ci
step floorplan-check make check-floorplan-bfc_pipe

# EARLY SIGN-OFF
step early-pipe make signoff-early-bfc_pipe
step early-rebuild make signoff-early-bfc_rebuild
step early-top make signoff-early-bfc_top

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
