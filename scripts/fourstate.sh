#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
out=${FOURSTATE_OUT:-build/fourstate}
# Revision B1 runs on its patched copy of the RTL.
rtl=${FOURSTATE_RTL:-rtl}

# SELF-TEST
# A scratch copy of the pipe loses the reset of its zero walk, and the check must then find unknown
# outputs. A compile error or a time-out does not count as the fault being found.
if [ "${1:-}" = "--self-test" ]; then
  work=$out/self-test
  mkdir -p "$work"
  perl -0pe "s/if \(!reset_n_q\) begin\s*walk_q <= 1'b1;\s*walk_addr_q <= '0;\s*end else if \(walk_q\)/if (walk_q)/" \
    rtl/bfc_pipe.sv > "$work/bfc_pipe.sv"
  if cmp -s rtl/bfc_pipe.sv "$work/bfc_pipe.sv"; then
    echo "FOURSTATE SELF-TEST FAIL: the zero walk's reset was not found in rtl/bfc_pipe.sv, so no fault was planted"
    exit 1
  fi
  FOURSTATE_OUT=$work scripts/fourstate.sh "$work/bfc_pipe.sv" > "$work/run.txt" 2>&1
  code=$?
  grep '^FOURSTATE' "$work/run.txt"
  if [ $code -ne 0 ] && grep -q '^FOURSTATE FAIL: [0-9]* errors, first .* is x' "$work/run.txt"; then
    echo "FOURSTATE SELF-TEST PASS: the planted fault was found"
    exit 0
  fi
  echo "FOURSTATE SELF-TEST FAIL: the planted fault was not found, see $work/run.txt"
  exit 1
fi

# A file given on the command line stands in for the rtl/ file of the same name, which is how a
# scratch copy with a fault is run through the same bench.
replacements=("$@")
if [ ${#replacements[@]} -gt 0 ]; then
  out=$out/patched
fi
mkdir -p "$out"

# SOURCES
packages=("$rtl/bfc_pkg.sv" "$rtl/bfc_rebuild_pkg.sv")
modules=()
for file in "$rtl"/*.sv; do
  case "$(basename "$file")" in
    bfc_pkg.sv | bfc_rebuild_pkg.sv) continue ;;
  esac
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  modules+=("$file")
done
models=(tb/models/*.v)

# BUILD
iverilog -g2012 -s bfc_fourstate_tb -o "$out/fourstate.vvp" \
  "${packages[@]}" "${modules[@]}" "${models[@]}" tests/fourstate_tb.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/fourstate.vvp" ]; then
  grep -v 'sorry: constant selects' "$out/build.log" | tail -20
  echo "FOURSTATE FAIL: iverilog did not compile the design, see $out/build.log"
  exit 1
fi

# RUN
timeout 600 nice vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
code=$?

# The design's own assertions print "ERROR: file:line:" and a time line, and are only counted here.
grep -v '^ERROR: \|^ *Time: ' "$out/run.log"
assertions=$(grep -c '^ERROR: ' "$out/run.log")
verdict=$(grep -v '^ *$' "$out/run.log" | tail -1)
if [ $code -ne 0 ]; then
  echo "FOURSTATE FAIL: vvp ended with code $code, see $out/run.log"
  exit 1
fi
if [ "$assertions" -ne 0 ]; then
  echo "FOURSTATE FAIL: $assertions assertion messages from the design, see $out/run.log"
  exit 1
fi
[ "$verdict" = "FOURSTATE PASS" ]
