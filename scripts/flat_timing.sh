#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

no_spef=0
parallel=${FLAT_PARALLEL:-2}
while (($#)); do
  case $1 in
    --no-spef) no_spef=1 ;;
    --parallel) parallel=$2; shift ;;
    *) echo "usage: $0 [--no-spef] [--parallel N]" >&2; exit 2 ;;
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
exit $failed
