#!/bin/bash
set -u

# SETUP
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/murphi"
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "FAIL: rumur is not installed (Debian package rumur)"
  exit 1
fi

failed=0

# Translate, compile and run one configuration: name, model, deadlock mode, constant edits.
check() {
  local name=$1
  local model=$2
  local deadlock=$3
  shift 3

  sed "$@" "$root/murphi/$model.m" > "$out/$name.m"
  if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
      --output "$out/$name.c" "$out/$name.m"; then
    echo "FAIL: $name does not translate"
    failed=1
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 "$out/$name.c" -lpthread -o "$out/$name"; then
    echo "FAIL: $name does not compile"
    failed=1
    return
  fi

  local start
  local status
  local seconds
  local states
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past ${limit} s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL: $name ($states, ${seconds} s), trace in $out/$name.log"
    failed=1
  else
    echo "PASS: $name ($states, ${seconds} s)"
  fi
}

# UPDATE PROTOCOL
# Two rules in two banks, two rules in one bank, and a one-word queue so that credits run out.
check update_protocol update_protocol stuttering -e ''
check update_protocol_one_bank update_protocol stuttering \
  -e 's/^  RULE_A: 1; /  RULE_A: 2; /' -e 's/^  RULE_B: 2;/  RULE_B: 3;/'
check update_protocol_credit update_protocol stuttering \
  -e 's/^  KQ_DEPTH: 2;/  KQ_DEPTH: 1;/'

# PEEL-STATE UPDATE
# After a degree report the engine stops, and that state only stutters, so only states without any
# successor count as a deadlock.
check peel_rmw peel_rmw stuck -e ''

exit $failed
