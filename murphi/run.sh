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

# Translate and compile one copy of a model: name, model, deadlock mode, edits. An edit that matches
# nothing fails, so that a copy never runs unchanged by mistake.
build() {
  local name=$1
  local model=$2
  local deadlock=$3
  shift 3

  if [ $# -eq 0 ]; then
    cp "$root/murphi/$model.m" "$out/$name.m"
  else
    sed "$@" "$root/murphi/$model.m" > "$out/$name.m"
    if cmp -s "$root/murphi/$model.m" "$out/$name.m"; then
      echo "FAIL: $name, its edits match nothing in $model.m"
      return 1
    fi
  fi
  if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
      --output "$out/$name.c" "$out/$name.m"; then
    echo "FAIL: $name does not translate"
    return 1
  fi
  if ! cc -std=c11 -O2 -mcx16 "$out/$name.c" -lpthread -o "$out/$name"; then
    echo "FAIL: $name does not compile"
    return 1
  fi
}

# Run a built copy and keep its status, time and state count.
explore() {
  local name=$1
  local start

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1)
}

# A configuration that must pass: name, model, deadlock mode, edits.
check() {
  local name=$1

  if ! build "$@"; then
    failed=1
    return
  fi
  explore "$name"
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

# A broken copy that must stop on the named error: name, model, deadlock mode, error, edits.
broken() {
  local name=$1
  local model=$2
  local deadlock=$3
  local error=$4
  shift 4

  if ! build "$name" "$model" "$deadlock" "$@"; then
    failed=1
    return
  fi
  explore "$name"
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past ${limit} s without an error"
    failed=1
  elif grep -q "No error found" "$out/$name.log"; then
    echo "FAIL: $name passes ($states, ${seconds} s), so the checks miss its fault"
    failed=1
  elif ! grep -q "$error" "$out/$name.log"; then
    echo "FAIL: $name stops on another error than \"$error\", trace in $out/$name.log"
    failed=1
  else
    echo "PASS: $name stops on \"$error\" ($states, ${seconds} s)"
  fi
}

# UPDATE PROTOCOL
# Two rules in two banks, two rules in one bank, and a one-word queue so that credits run out.
one_bank=(-e 's/^  RULE_A: 1; /  RULE_A: 2; /' -e 's/^  RULE_B: 2;/  RULE_B: 3;/')
credit=(-e 's/^  KQ_DEPTH: 2;/  KQ_DEPTH: 1;/')
check update_protocol update_protocol stuttering
check update_protocol_one_bank update_protocol stuttering "${one_bank[@]}"
check update_protocol_credit update_protocol stuttering "${credit[@]}"

# The acknowledge wait is margin, so the model must also pass without it.
check update_protocol_no_ack_wait update_protocol stuttering \
  -e 's/^  ACK_WAIT: 16; /  ACK_WAIT: 0; /'

# UPDATE PROTOCOL, BROKEN COPIES
broken broken_no_credit_check update_protocol stuttering \
  "write of out-of-range value into engine.credit" "${credit[@]}" \
  -e 's/^            send := false;/            send := true;/'
broken broken_early_flip update_protocol stuttering \
  "FLIP before every key-table word of the rebuild landed" \
  -e 's/^    if full then/    if full | engine.command = CMD_REBUILD then/'
broken broken_early_insert_answer update_protocol stuttering \
  "lookup of an installed rule missed" \
  -e 's/^    if full then/    if full | engine.command = CMD_INSERT then/' \
  -e 's/^  ACK_WAIT: 16; /  ACK_WAIT: 0; /'
broken broken_early_delete_answer update_protocol stuttering \
  "after its delete was acknowledged" \
  -e 's/^    if full then/    if full | engine.command = CMD_DELETE then/'
broken broken_retire_after_one_edge update_protocol stuttering \
  "RETIRE clears an entry that an old-epoch lookup still compares" \
  -e 's/^  FLIP_WAIT: 16;/  FLIP_WAIT: 1;/'
broken broken_retire_after_one_edge_unchecked update_protocol stuttering \
  "lookup of an installed rule missed" \
  -e 's/^  FLIP_WAIT: 16;/  FLIP_WAIT: 1;/' -e '/RETIRE clears an entry/d'
broken broken_due_at_equal_age update_protocol stuttering \
  "a key-table word waits too long" "${one_bank[@]}" \
  -e 's/age >= KQ_WAIT - 1 then/age = KQ_WAIT - 1 then/'
broken broken_bubbles_not_counted update_protocol stuttering \
  "more forced bubbles than key-table words" \
  -e 's/^  covered := forced;/  covered := 0;/'
broken broken_one_bubble_in_flight update_protocol stuttering \
  "a key-table word waits too long" "${one_bank[@]}" \
  -e 's/^  elsif due > covered then/  elsif due > covered \& forced = 0 then/'
broken broken_wait_limit update_protocol stuttering \
  "a key-table word waits too long" "${one_bank[@]}" \
  -e 's/^  AGE_LIMIT: KQ_WAIT + 5; /  AGE_LIMIT: KQ_WAIT + 4; /'

# PEEL-STATE UPDATE
# After a degree report the engine stops, and that state only stutters, so only states without any
# successor count as a deadlock.
check peel_rmw peel_rmw stuck

# PEEL-STATE UPDATE, BROKEN COPIES
broken broken_no_forwarding peel_rmw stuck "read misses an earlier update" \
  -e 's/if write\[t\].valid & write\[t\].word = word then/if false then/'
broken broken_forwarding_without_address peel_rmw stuck "read misses an earlier update" \
  -e 's/if write\[t\].valid & write\[t\].word = word then/if write[t].valid then/'
broken broken_accesses_one_edge_apart peel_rmw stuck \
  "write register overwritten before its word was written" \
  -e 's/^  MIN_GAP: 2; /  MIN_GAP: 1; /'
broken broken_no_degree_report peel_rmw stuck "degree wrapped without a report" \
  -e 's/^    report := true;/    report := false;/'
broken broken_shadows_from_read_data peel_rmw stuck \
  "the write in flight differs from the reference count" \
  -e 's/others\[t\] ^ selected\[u\]/others[t] ^ read_data[u]/'

exit $failed
