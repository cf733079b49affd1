#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# VERDICT
# A summary passes when it has all eight rows (func and shift, slow and fast, setup and hold), each
# with a number as its worst slack, none of them below zero.
judge() {
  awk '
    $1 ~ /^(func|shift)$/ && $2 ~ /^(slow|fast)$/ && $3 ~ /^(setup|hold)$/ {
      rows++
      if ($5 !~ /^-?[0-9]+(\.[0-9]+)?$/) { print "flat timing: unreadable worst slack in: " $0; bad++; next }
      if ($5 + 0 < 0) { print "flat timing: " $1 " " $2 " " $3 " misses by " $5 " ps"; bad++ }
    }
    $0 ~ /FAIL/ { print "flat timing: " $0; bad++ }
    END {
      if (rows != 8) { print "flat timing: " rows + 0 " of 8 rows"; bad++ }
      if (bad) { print "FLAT FAIL"; exit 1 }
      print "FLAT PASS"
    }' "$1"
}

# SELF-TEST
# A summary with one hold row under zero, and one with a row missing, must fail; the same summary with
# every row met must pass.
self_test() {
  local dir=build/flat_self_test
  mkdir -p "$dir"
  {
    echo "mode   corner check  wires     worst         tns  partition   crossing        top      views      delta"
    for row in "func slow setup" "func slow hold" "func fast setup" "func fast hold" \
               "shift slow setup" "shift slow hold" "shift fast setup" "shift fast hold"; do
      echo "$row spef 12.0 0.0 12.0 12.0 12.0 - -"
    done
  } >"$dir/met.txt"
  sed 's/^func fast hold spef 12.0/func fast hold spef -1.5/' "$dir/met.txt" >"$dir/hold_miss.txt"
  grep -v '^shift fast hold' "$dir/met.txt" >"$dir/row_missing.txt"
  local ok=1
  judge "$dir/met.txt" >/dev/null || { echo "FLAT SELF-TEST: a met summary failed"; ok=0; }
  local said
  said=$(judge "$dir/hold_miss.txt") && { echo "FLAT SELF-TEST: a hold miss passed"; ok=0; }
  grep -q 'func fast hold misses by -1.5' <<<"$said" || { echo "FLAT SELF-TEST: a hold miss gave no reason"; ok=0; }
  said=$(judge "$dir/row_missing.txt") && { echo "FLAT SELF-TEST: a missing row passed"; ok=0; }
  grep -q '7 of 8 rows' <<<"$said" || { echo "FLAT SELF-TEST: a missing row gave no reason"; ok=0; }
  if ((ok)); then
    echo "FLAT SELF-TEST PASS: a hold miss and a missing row fail, a met summary passes"
    exit 0
  fi
  exit 1
}

no_spef=0
parallel=${FLAT_PARALLEL:-2}
while (($#)); do
  case $1 in
    --no-spef) no_spef=1 ;;
    --parallel) parallel=$2; shift ;;
    --judge) judge "$2"; exit $? ;;
    --self-test) self_test ;;
    *) echo "usage: $0 [--no-spef] [--parallel N] | --judge SUMMARY | --self-test" >&2; exit 2 ;;
  esac
  shift
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${FLAT_OUT:-build/flat}
sessions=(func/slow func/fast shift/slow shift/fast)

# SESSIONS
session() {
  local dir=$out/$1
  mkdir -p "$dir"
  rm -f "$dir/summary.txt" "$dir/paths.rpt"
  SIGNOFF_MODE=${1%/*} SIGNOFF_CORNER=${1#*/} FLAT_DIR=$dir FLAT_NO_SPEF=$no_spef \
    nice sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl >"$dir/session.log" 2>&1
  echo $? >"$dir/exit_code"
}

for name in "${sessions[@]}"; do
  while (($(jobs -rp | wc -l) >= parallel)); do
    wait -n
  done
  echo "flat timing: $name"
  session "$name" &
done
wait

# SUMMARY
summary=$out/summary.txt
failed=0
{
  echo "Flat timing of bfc_top (OpenSTA), slack and TNS in ps"
  if ((no_spef)); then
    echo "UNANNOTATED: run with --no-spef, so wires count as zero"
  fi
  echo
  header=0
  for name in "${sessions[@]}"; do
    rows=$out/$name/summary.txt
    if [[ $(cat "$out/$name/exit_code" 2>/dev/null) == 0 && -s $rows ]]; then
      if ((!header)); then
        head -n 1 "$rows"
        header=1
      fi
      tail -n +2 "$rows"
    else
      echo "${name/\// }: FAIL, see $out/$name/session.log"
    fi
  done
  echo
  echo "wires: spef, or none when run with --no-spef"
  echo "partition: worst path that starts and ends inside one partition instance"
  echo "crossing: worst path through a partition's boundary pins"
  echo "top: worst path that stays among the top's own cells and ports"
  echo "views: the top's own sign-off slack, timed on the partitions' Liberty views"
  echo "delta: the worse of crossing and top, less views"
  echo "Paths: $out/MODE/CORNER/paths.rpt"
} >"$summary"

for name in "${sessions[@]}"; do
  if [[ $(cat "$out/$name/exit_code" 2>/dev/null) != 0 ]]; then
    echo "flat timing: $name failed:"
    grep -E "^(FAIL|Error)" "$out/$name/session.log" | sed 's/^/    /'
    failed=1
  fi
done
cat "$summary"
if ((no_spef)); then
  echo "FLAT FAIL: without SPEF the figures judge nothing"
  exit 1
fi
judge "$summary" || failed=1
exit $failed
