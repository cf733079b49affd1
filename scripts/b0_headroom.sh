#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

period=888.9
parallel=${B0_PARALLEL:-4}
levels=()
while (($#)); do
  case $1 in
    --period) period=$2; shift ;;
    --level) levels+=("$2"); shift ;;
    --parallel) parallel=$2; shift ;;
    *) echo "usage: $0 [--level LEVEL]... [--period PS] [--parallel N]" >&2; exit 2 ;;
  esac
  shift
done
if ((!${#levels[@]})); then
  levels=(bfc_pipe bfc_rebuild bfc_top)
fi
if [[ ! $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "b0 headroom: period $period is not a number of ps" >&2
  exit 2
fi

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${B0_OUT:-build/b0_headroom}
sessions=(func/slow func/fast shift/slow shift/fast)

# SESSIONS
# The views' sign-off figures are A0's, so they are not read.
session() {
  local dir=$out/$1/$2
  mkdir -p "$dir"
  rm -f "$dir"/summary.txt "$dir"/classes.txt "$dir"/worst.txt "$dir"/paths.rpt "$dir"/exit_code
  SIGNOFF_MODE=${2%/*} SIGNOFF_CORNER=${2#*/} CORE_PERIOD_PS=$period FLAT_DESIGN=$1 FLAT_DIR=$dir \
    FLAT_SIGNOFF_REPORT=none nice sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl \
    >"$dir/session.log" 2>&1
  local code=$?

  # A func session that did not take the period would report A0's figures.
  local expected=$period
  [[ ${2%/*} == shift ]] && expected=10000
  local seen
  seen=$(sed -n 's/^clock clk period \([0-9.]*\) ps$/\1/p' "$dir/session.log")
  local check='BEGIN { exit !(a != "" && (a - b) ^ 2 < 1e-4) }'
  if ((code == 0)) && ! awk -v a="$seen" -v b="$expected" "$check"; then
    echo "FAIL clk period '${seen}' ps, expected $expected" >>"$dir/session.log"
    code=1
  fi
  echo $code >"$dir/exit_code"
}

for level in "${levels[@]}"; do
  for name in "${sessions[@]}"; do
    while (($(jobs -rp | wc -l) >= parallel)); do
      wait -n
    done
    echo "b0 headroom: $level $name"
    session "$level" "$name" &
  done
done
wait

# SUMMARY
ok() {
  [[ $(cat "$out/$1/$2/exit_code" 2>/dev/null) == 0 && -s $out/$1/$2/classes.txt ]]
}

summary=$out/summary.txt
failed=0
{
  echo "B0 headroom: clk at $period ps in func, slack and TNS in ps (OpenSTA, routed netlists and SPEF)"
  echo
  for level in "${levels[@]}"; do
    if [[ $level == bfc_top ]]; then
      echo "$level, flat with both partitions, top constraints"
    else
      echo "$level alone, own constraints"
    fi
    header=0
    for name in "${sessions[@]}"; do
      if ok "$level" "$name"; then
        if ((!header)); then
          head -n 1 "$out/$level/$name/classes.txt"
          header=1
        fi
        tail -n +2 "$out/$level/$name/classes.txt"
      else
        echo "${name/\// }: FAIL, see $out/$level/$name/session.log"
      fi
    done
    echo
  done
  echo "partition: start and end inside one partition instance"
  echo "crossing: through a partition's boundary pins (top only)"
  echo "port: from an input or to an output of a partition alone, against its port budgets"
  echo "top: among the top's own cells and ports"
  echo "failing: endpoints below 0 ps in the class; tns sums their worst slack"
  echo
  echo "Five worst paths per class"
  for level in "${levels[@]}"; do
    echo
    echo "$level"
    for name in "${sessions[@]}"; do
      if ok "$level" "$name"; then
        cat "$out/$level/$name/worst.txt"
      fi
    done
  done
  echo
  echo "Paths: $out/LEVEL/MODE/CORNER/paths.rpt"
} >"$summary"

for level in "${levels[@]}"; do
  for name in "${sessions[@]}"; do
    if ! ok "$level" "$name"; then
      echo "b0 headroom: $level $name failed:"
      grep -E "^(FAIL|Error)" "$out/$level/$name/session.log" | sed 's/^/    /'
      failed=1
    fi
  done
done
cat "$summary"
exit $failed
