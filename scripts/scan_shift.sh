#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/scan
tool=tests/scan/scan_chains.py

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi

# CELL MODELS
# Cell functions come from the kit's typical Liberty files. The clock gates and the cells without
# signal pins are added per level by the chain tool.
cell_models() {
  mkdir -p "$out"
  local commands=""
  local library
  for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
    commands+="read_liberty -ignore_miss_func $library; "
  done
  if ! yosys -q -l "$out/cells.log" -p "${commands}write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || [ ! -s "$out/cells.v" ]; then
    echo "SCAN FAIL: yosys did not write the cell models, see $out/cells.log"
    return 1
  fi
}

macros=(tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)

# ONE LEVEL
# Arguments: run name, top module, then the netlists that make up the level.
run_level() {
  local name=$1
  local top=$2
  shift 2
  local netlists=("$@")
  local dir=$out/$name
  local netlist
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "SCAN FAIL: $top: netlist $netlist is missing"
      return 1
    fi
  done
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "== $top: ${netlists[*]}"

  if ! python3 $tool prepare --top "$top" --out "$dir" --models "$out/cells.v" "${macros[@]}" \
    --netlists "${netlists[@]}"; then
    return 1
  fi

  local start=$SECONDS
  nice verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --top-module scan_shift_tb --Mdir "$dir/obj" -o scan_shift \
    "$out/cells.v" "$dir/extra_cells.v" "${macros[@]}" "${netlists[@]}" "$dir/scan_shift_tb.sv" \
    > "$dir/build.log" 2>&1
  if [ ! -x "$dir/obj/scan_shift" ]; then
    grep '%Error' "$dir/build.log" | head -10
    echo "SCAN FAIL: $top: verilator did not build the testbench, see $dir/build.log"
    return 1
  fi
  local built=$((SECONDS - start))

  # Flops start from random values, so the first bits out of each chain are not judged.
  start=$SECONDS
  timeout 600 "$dir/obj/scan_shift" +verilator+seed+1 +verilator+rand+reset+2 \
    +record="$dir/scan_shift.rec" > "$dir/run.log" 2>&1
  local code=$?
  local ran=$((SECONDS - start))
  if [ $code -ne 0 ]; then
    tail -5 "$dir/run.log"
    echo "SCAN FAIL: $top: simulation ended with code $code, see $dir/run.log"
    return 1
  fi

  python3 $tool check --out "$dir"
  code=$?
  echo "build ${built} s, simulation ${ran} s"
  return $code
}

if ! cell_models; then
  exit 1
fi

# SELF-TEST
# Two copies of the rebuild engine's netlist are edited, and each must fail with the faults' own
# messages: a cut link and an added inverter in the first, and in the second a flop left out of its
# chain, a scan enable tied low and an SRAM enabled.
if [ $self_test -eq 1 ]; then
  netlist=${1:-build/bfc_rebuild/8_route.v}
  if [ ! -s "$netlist" ]; then
    echo "SCAN SELF-TEST FAIL: netlist $netlist is missing"
    exit 1
  fi
  dir=$out/self_test
  mkdir -p "$dir"
  models=("$out/cells.v" "${macros[@]}")
  fault() {
    python3 $tool fault --top bfc_rebuild --models "${models[@]}" --kind "$1" --chain "$2" \
      --netlist "$3" --output "$4"
  }
  failed=0
  fault cut 0 "$netlist" "$dir/cut.v" && fault invert 1 "$dir/cut.v" "$dir/cut_invert.v" || failed=1
  fault skip 0 "$netlist" "$dir/skip.v" && fault enable 1 "$dir/skip.v" "$dir/skip_enable.v" \
    && fault memory 1 "$dir/skip_enable.v" "$dir/skip_enable_memory.v" || failed=1
  if [ $failed -ne 0 ]; then
    echo "SCAN SELF-TEST FAIL: the netlist could not be edited"
    exit 1
  fi

  run_level self_test/cut_invert bfc_rebuild "$dir/cut_invert.v" | tee "$dir/cut_invert.log"
  first=${PIPESTATUS[0]}
  run_level self_test/skip_enable bfc_rebuild "$dir/skip_enable_memory.v" | tee "$dir/skip_enable.log"
  second=${PIPESTATUS[0]}

  expected=(
    "cut_invert:chain 0: pattern never reaches scan_out"
    "cut_invert:chain 1: polarity wrong"
    "skip_enable:chains hold"
    "skip_enable:chain 1: pattern lost"
    "skip_enable:SRAM macros enabled during shift: u_"
  )
  missing=0
  for line in "${expected[@]}"; do
    if ! grep -q "${line#*:}" "$dir/${line%%:*}.log"; then
      echo "missing in ${line%%:*}: ${line#*:}"
      missing=$((missing + 1))
    fi
  done
  if [ "$first" -eq 0 ] || [ "$second" -eq 0 ] || [ $missing -ne 0 ]; then
    echo "SCAN SELF-TEST FAIL: a faulty netlist was not rejected as expected"
    exit 1
  fi
  echo "SCAN SELF-TEST PASS: both faulty netlists failed with the expected messages"
  exit 0
fi

# LEVELS
pipe=${1:-build/bfc_pipe/8_route.v}
rebuild=${2:-build/bfc_rebuild/8_route.v}
top=${3:-build/bfc_top/8_route.v}
failed=0
run_level bfc_pipe bfc_pipe "$pipe" || failed=$((failed + 1))
run_level bfc_rebuild bfc_rebuild "$rebuild" || failed=$((failed + 1))
run_level bfc_top bfc_top "$top" "$pipe" "$rebuild" || failed=$((failed + 1))

if [ $failed -ne 0 ]; then
  echo "SCAN FAIL: $failed of 3 levels failed"
  exit 1
fi
echo "SCAN PASS: every chain of the three levels shifts"
