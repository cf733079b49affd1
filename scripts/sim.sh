#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
out=build/sim
mkdir -p "$out"

# SOURCES
packages=(rtl/bfc_pkg.sv $(ls rtl/*_pkg.sv | grep -v '^rtl/bfc_pkg.sv$'))
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')
models=$(ls tb/models/*.v)

# BUILD
rm -f "$out/obj/bfc_tb"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module bfc_tb --Mdir "$out/obj" -o bfc_tb \
  "${packages[@]}" $modules $models tb/bfc_tb.sv \
  > "$out/build.log" 2>&1
if [ ! -x "$out/obj/bfc_tb" ]; then
  tail -20 "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi

# RUNS
runs=(
  "+test=workload"
  "+test=product"
  "+test=dr1"
  "+test=duplicate"
  "+test=delete_repeat"
  "+test=peel_fail"
  "+test=spill"
  "+test=ring"
  "+test=core_reset"
  "+test=one_bank"
  "+test=resets +verilator+rand+reset+2"
)
period=0.9259
failed=0
total=0

for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  log="$out/$name.log"
  "$out/obj/bfc_tb" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
  code=$?
  verdict=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v '^FIGURE \|^- \|^ *$' | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(awk -v a="$total" -v b="${seconds:-0}" 'BEGIN { print a + b }')
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    failed=$((failed + 1))
  fi
  printf '%-14s %6s s  %s\n' "$name" "${seconds:-?}" "$verdict"
done

grep -h '^FIGURE' "$out/workload.log" 2>/dev/null
grep -h '^one_bank: rebuild of' "$out/one_bank.log" 2>/dev/null
echo "total cpu $total s, $failed of ${#runs[@]} runs failed"
[ $failed -eq 0 ]
