#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${COUNTERS_OUT:-build/counters}
usage="usage: scripts/counters_tb.sh rtl DIR | netlist FILE | system DIR | self-test DIR"

# The verdict is the bench's last line, and a run that cannot build or ends early fails.
verdict() {
  local log=$1
  local last
  last=$(grep -v '^\$finish\|finish called\|^VCD\|^- \|^ *$' "$log" | tail -1)
  echo "$last"
  [ "$last" = "BENCH PASS" ]
}

# UNIT BENCH ON RTL
run_rtl() {
  local rtl=$1
  local dir=$2
  mkdir -p "$dir"
  if [ ! -s "$rtl/bfc_counters.sv" ]; then
    echo "COUNTERS FAIL: $rtl/bfc_counters.sv is missing"
    return 1
  fi
  rm -f "$dir/counters.vvp"
  if ! iverilog -g2012 -s bfc_counters_tb -o "$dir/counters.vvp" "$rtl/bfc_counters.sv" "$rtl/bfc_clock_gate.sv" \
    tb/models/ICGx1_ASAP7_75t_R.v tb/bfc_counters_tb.sv > "$dir/build.log" 2>&1; then
    tail -10 "$dir/build.log"
    echo "COUNTERS FAIL: iverilog did not build the unit bench on $rtl, see $dir/build.log"
    return 1
  fi
  timeout 300 vvp -n "$dir/counters.vvp" > "$dir/run.log" 2>&1
  echo "unit bench on $rtl: $(verdict "$dir/run.log")"
  verdict "$dir/run.log" > /dev/null
}

# UNIT BENCH ON THE TOP NETLIST
# The partitions are empty stand-ins; scripts/counters_netlist.py finds the counters' flops and nets by
# their RTL names and writes the forces and preloads that the bench includes.
run_netlist() {
  local netlist=$1
  local dir=$2
  local commands=""
  local library
  mkdir -p "$dir"
  if [ ! -s "$netlist" ]; then
    echo "COUNTERS FAIL: netlist $netlist is missing"
    return 1
  fi
  for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
    commands+="read_liberty -ignore_miss_func $library; "
  done
  if ! yosys -q -l "$dir/cells.log" -p "${commands}write_verilog -noattr $dir/cells.v" > /dev/null 2>&1 \
    || [ ! -s "$dir/cells.v" ]; then
    echo "COUNTERS FAIL: yosys did not write the cell models, see $dir/cells.log"
    return 1
  fi
  if ! python3 scripts/counters_netlist.py --netlist "$netlist" --models "$dir/cells.v" tb/models/ICGx1_ASAP7_75t_R.v \
    --out "$dir"; then
    return 1
  fi
  rm -f "$dir/counters.vvp"
  iverilog -g2012 -DNETLIST -I "$dir" -s bfc_counters_tb -o "$dir/counters.vvp" "$dir/cells.v" "$dir/extra_cells.v" \
    "$dir/partitions.v" tb/models/ICGx1_ASAP7_75t_R.v "$netlist" tb/bfc_counters_tb.sv > "$dir/build.log" 2>&1
  if [ ! -s "$dir/counters.vvp" ]; then
    grep -i error "$dir/build.log" | head -10
    echo "COUNTERS FAIL: iverilog did not build the netlist bench, see $dir/build.log"
    return 1
  fi
  timeout 600 vvp -n "$dir/counters.vvp" > "$dir/run.log" 2>&1
  echo "unit bench on $netlist: $(verdict "$dir/run.log")"
  verdict "$dir/run.log" > /dev/null
}

# SYSTEM BENCH OF REVISION B1
run_system() {
  local rtl=$1
  local dir=$2
  local failed=0
  local packages
  local modules
  local test
  mkdir -p "$dir"
  if [ ! -s "$rtl/bfc_top.sv" ]; then
    echo "COUNTERS FAIL: $rtl/bfc_top.sv is missing"
    return 1
  fi
  packages=("$rtl/bfc_pkg.sv" $(ls "$rtl"/*_pkg.sv | grep -v '/bfc_pkg\.sv$'))
  modules=$(ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
  rm -f "$dir/obj/bfc_tb"
  nice verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --top-module bfc_tb --Mdir "$dir/obj" -o bfc_tb \
    "${packages[@]}" $modules tb/models/*.v tb/bfc_tb.sv > "$dir/build.log" 2>&1
  if [ ! -x "$dir/obj/bfc_tb" ]; then
    grep '%Error' "$dir/build.log" | head -10
    echo "COUNTERS FAIL: verilator did not build the system bench on $rtl, see $dir/build.log"
    return 1
  fi
  for test in clear clear_busy ring; do
    "$dir/obj/bfc_tb" +verilator+seed+1 +test=$test +revision=B1 +period_ns=0.8889 > "$dir/$test.log" 2>&1
    echo "system bench $test, revision B1: $(verdict "$dir/$test.log")"
    verdict "$dir/$test.log" > /dev/null || failed=1
  done
  return $failed
}

# SELF-TEST
# The frozen RTL wraps at all ones, and each mutant of B1's saturation term stops a count short of all ones.
# The unit bench must fail on every one, at the count where it stops. A mutant that cannot be planted, or a
# build error, fails the self-test.
self_test_mutant() {
  local rtl=$1
  local dir=$2
  local name=$3
  local change=$4
  local stop=$5
  rm -rf "${dir:?}/$name"
  mkdir -p "$dir/$name"
  cp "$rtl"/*.sv "$dir/$name/" 2>/dev/null
  perl -0pi -e "$change" "$dir/$name/bfc_counters.sv" 2>/dev/null
  if [ ! -s "$rtl/bfc_counters.sv" ] || cmp -s "$rtl/bfc_counters.sv" "$dir/$name/bfc_counters.sv"; then
    echo "COUNTERS SELF-TEST FAIL: mutant $name could not be planted in $rtl/bfc_counters.sv"
    return 1
  fi
  run_rtl "$dir/$name" "$dir/${name}_run" > "$dir/$name.txt" 2>&1
  if grep -q " reads $stop" "$dir/${name}_run/run.log" 2>/dev/null && ! verdict "$dir/${name}_run/run.log" > /dev/null; then
    echo "COUNTERS SELF-TEST PASS: mutant $name stops at $stop and fails"
  else
    echo "COUNTERS SELF-TEST FAIL: mutant $name was not caught, see $dir/$name.txt"
    return 1
  fi
}

self_test() {
  local rtl=$1
  local dir=$2
  local status=0
  local term='saturated_next\[c\]\s*=[^;]*?'
  mkdir -p "$dir"
  run_rtl rtl "$dir/wrapping" > "$dir/wrapping.txt" 2>&1
  if grep -q 'stopped at all ones: .* reads' "$dir/wrapping/run.log" 2>/dev/null && ! verdict "$dir/wrapping/run.log" > /dev/null; then
    echo "COUNTERS SELF-TEST PASS: the wrapping counters of rtl/ fail at all ones"
  else
    echo "COUNTERS SELF-TEST FAIL: the wrapping counters of rtl/ were not caught, see $dir/wrapping.txt"
    status=1
  fi

  # saturation mutants
  self_test_mutant "$rtl" "$dir" segment3_ffe \
    "s/segment_q\[3\](\s*)==(\s*)12'hfff/segment_q[3]\1==\2 12'hffe/g; s/&segment_q\[3\]/(segment_q[3] == 12'hffe)/g" \
    ffefffffffff || status=1
  self_test_mutant "$rtl" "$dir" no_full2 "s/($term)\s*&&\s*full_q\[2\]/\1/s" fffffeffffff || status=1
  self_test_mutant "$rtl" "$dir" no_full1 "s/($term)\s*&&\s*full_q\[1\]/\1/s" ffffffffefff || status=1
  self_test_mutant "$rtl" "$dir" segment3_low_bits "s/($term)&segment_q\[3\]/\1&segment_q[3][10:0]/s" 7fffffffffff \
    || status=1
  return $status
}

case "${1:-}" in
  rtl) run_rtl "${2:-rtl}" "$out/rtl" ;;
  netlist) run_netlist "${2:?$usage}" "$out/netlist" ;;
  system) run_system "${2:-build/b1/rtl}" "$out/system" ;;
  self-test) self_test "${2:-build/b1/rtl}" "$out/self-test" ;;
  *) echo "$usage"; exit 2 ;;
esac
