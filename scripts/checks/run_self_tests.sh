#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
work=${CHECKS_WORK:-build/checks/self-test}
fixtures=tests/checks
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"

# FIXTURE DATABASES
for def in "$fixtures"/*.def; do
  name=$(basename "$def" .def)
  FIXTURE_DEF=$def FIXTURE_DB=$work/$name.odb \
    openroad -no_splash -no_init -threads 1 -exit "$fixtures/fixture_db.tcl" > "$work/$name.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$work/$name.odb" ]; then
    echo "SELF-TESTS FAIL: $def gave no database, see $work/$name.log"
    exit 2
  fi
done

# BROKEN INPUTS
echo "not a database" > "$work/text.odb"
size=$(stat -c %s "$work/slvt_within.odb")
head -c $((size / 2)) "$work/slvt_within.odb" > "$work/truncated.odb"
head -c 200 "$fixtures/ir_top.json" > "$work/truncated.json"
mkdir -p "$work/verdicts_truncated"
head -c 20 "$fixtures/verdicts/pass/report.json" > "$work/verdicts_truncated/report.json"

# GRID EDITS
# Each edited grid is written from the fixture at test time, so no database is kept in the repository.
cp "$work/grid.odb" "$work/grid_copy.odb"
for edit in move remove strip; do
  GRID_IN=$work/grid.odb GRID_OUT=$work/grid_$edit.odb GRID_EDIT=$edit \
    openroad -no_splash -no_init -threads 1 -exit "$fixtures/grid_edit.tcl" > "$work/grid_$edit.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$work/grid_$edit.odb" ]; then
    echo "SELF-TESTS FAIL: the $edit edit gave no database, see $work/grid_$edit.log"
    exit 2
  fi
done

# CASES
# A case names the outcome it needs and a pattern that its output must contain, so that a failure for
# another reason (a crash instead of a miss, say) does not count.
layout=scripts/checks/layout_check.sh
ir_sum="tclsh scripts/checks/ir_sum.tcl"
ir_pass="--top $fixtures/ir_top.json --pipe $fixtures/ir_pipe.json --rebuild $fixtures/ir_rebuild.json"
wrong=0
total=0
printf "%-28s %-6s %-6s %s\n" case needs got result

run_case() {
  local name=$1 needs=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.txt" 2>&1
  local code=$?
  local got=pass
  [ $code -eq 0 ] || got=fail
  local result=ok
  if [ "$got" != "$needs" ]; then
    result="WRONG, see $work/$name.txt"
  elif ! grep -Eq -- "$pattern" "$work/$name.txt"; then
    result="WRONG, no line matches '$pattern' in $work/$name.txt"
  fi
  [ "$result" = ok ] || wrong=$((wrong + 1))
  total=$((total + 1))
  printf "%-28s %-6s %-6s %s\n" "$name" "$needs" "$got" "$result"
}

run_case slvt_within pass 'slvt_within.odb .* 20\.00 .* pass$' $layout slvt "$work/slvt_within.odb"
run_case slvt_over fail 'slvt_over.odb .* 30\.00 .* MISS$' $layout slvt "$work/slvt_over.odb"
run_case slvt_missing fail 'missing or cannot be read' $layout slvt "$work/missing.odb"
run_case slvt_not_database fail 'is not an OpenDB database' $layout slvt "$work/text.odb"
run_case slvt_truncated fail '^CHECK slvt FAIL' $layout slvt "$work/truncated.odb"

run_case utilization_within pass 'utilization_within.odb .* 51\.99 .* pass$' $layout utilization "$work/utilization_within.odb"
run_case utilization_low fail 'utilization_low.odb .* 50\.31 .* MISS$' $layout utilization "$work/utilization_low.odb"
run_case utilization_no_target fail 'no utilization target' $layout utilization "$work/channels_within.odb"
run_case utilization_missing fail 'missing or cannot be read' $layout utilization "$work/missing.odb"

run_case channels_within pass '^CHECK channels PASS' $layout channels "$work/channels_within.odb"
run_case channels_wide fail '^channel +u_pipe0 +u_pipe1 +10\.476 +MISS' $layout channels "$work/channels_wide.odb"
run_case channels_strip fail '^south strip .* 10\.800 +MISS' $layout channels "$work/channels_strip.odb"
run_case channels_no_partitions fail '0 bfc_rebuild and 0 bfc_pipe' $layout channels "$work/slvt_within.odb"
run_case channels_missing fail 'missing or cannot be read' $layout channels "$work/missing.odb"

run_case ir_within pass '^CHECK ir_sum PASS' $ir_sum $ir_pass
run_case ir_a0_over fail '^VDD +bfc_rebuild .* 1\.930 .* MISS$' $ir_sum $ir_pass --rebuild "$fixtures/ir_rebuild_high.json"
run_case ir_b0 pass '^VDD +bfc_rebuild .* 1\.930 .* pass$' $ir_sum $ir_pass --rebuild "$fixtures/ir_rebuild_high.json" --stepping B0
run_case ir_worst_only pass 'bfc_pipe gives only its worst net' $ir_sum $ir_pass --pipe "$fixtures/ir_pipe_worst.json"
run_case ir_not_run fail 'has no ir check' $ir_sum $ir_pass --pipe "$fixtures/ir_pipe_early.json"
run_case ir_could_not_run fail 'could not run \(extraction found no routed net' $ir_sum $ir_pass --pipe "$fixtures/ir_pipe_error.json"
run_case ir_wrong_level fail 'is not a report of bfc_top' $ir_sum $ir_pass --top "$fixtures/ir_pipe.json"
run_case ir_truncated fail 'is not JSON' $ir_sum $ir_pass --top "$work/truncated.json"
run_case ir_missing fail 'missing or cannot be read' $ir_sum $ir_pass --rebuild "$work/missing.json"

nested="python3 scripts/checks/nested_macro_drc.py"
nested_in="--top-def $fixtures/nested/nested_top.def --partition part=$fixtures/nested/nested_partition.def --lef $fixtures/nested/nested_mem.lef"
run_case nested_at_pins pass '^M4\.S\.2 +M4 +2 +2 pass$' $nested --report "$fixtures/nested/nested_report.json" --violations "$fixtures/nested/nested_markers.txt" $nested_in
run_case nested_outside fail 'outside every nested memory.s M4 pins: 4\.000 6\.024' $nested --report "$fixtures/nested/nested_report.json" --violations "$fixtures/nested/nested_markers_outside.txt" $nested_in
run_case nested_other_item fail 'no nested memory explains: gds/wires' $nested --report "$fixtures/nested/nested_report_wires.json" --violations "$fixtures/nested/nested_markers.txt" $nested_in
run_case nested_short_line fail 'cannot parse' $nested --report "$fixtures/nested/nested_report.json" --violations "$fixtures/nested/nested_markers_short.txt" $nested_in
run_case nested_missing fail 'missing or cannot be read' $nested --report "$fixtures/nested/nested_report.json" --violations "$work/missing.txt" $nested_in
run_case nested_no_drc fail 'has no drc check' $nested --report "$fixtures/ir_top.json" --violations "$fixtures/nested/nested_markers.txt" $nested_in

eco="python3 scripts/checks/eco_budget.py --level bfc_pipe --a0-report $fixtures/eco_a0.json"
run_case eco_within pass '^bfc_pipe +25962 +412 +626 +1038 +3\.998 +pass$' $eco --b0-report "$fixtures/eco_b0_within.json"
run_case eco_over fail '^bfc_pipe +25962 +412 +627 +1039 +4\.002 +MISS$' $eco --b0-report "$fixtures/eco_b0_over.json"
run_case eco_no_moved fail 'gives no count cells_moved' $eco --b0-report "$fixtures/eco_b0_no_moved.json"
run_case eco_other_start fail 'the A0 count is not of B0.s start' $eco --b0-report "$fixtures/eco_b0_other_start.json"
run_case eco_wrong_level fail 'is not a report of bfc_pipe' $eco --b0-report "$fixtures/ir_top.json"
run_case eco_truncated fail 'is not JSON' $eco --b0-report "$work/truncated.json"
run_case eco_missing fail 'missing or cannot be read' $eco --b0-report "$work/missing.json"

grid_check() {
  GRID_A0_DATABASE=$1 GRID_B0_DATABASE=$2 openroad -no_splash -no_init -threads 1 -exit scripts/checks/grid_unchanged.tcl
}
run_case grid_same pass '^CHECK grid_unchanged PASS: 14 shapes' grid_check "$work/grid.odb" "$work/grid_copy.odb"
run_case grid_moved fail '^  VDD +wire +ROUTED +M1 +1\.116 ' grid_check "$work/grid.odb" "$work/grid_move.odb"
run_case grid_removed fail '1 shapes only in A0, 0 only in B0' grid_check "$work/grid.odb" "$work/grid_remove.odb"
run_case grid_no_wires fail 'B0 has no special wires on VSS' grid_check "$work/grid.odb" "$work/grid_strip.odb"
run_case grid_missing fail 'missing or cannot be read' grid_check "$work/grid.odb" "$work/missing.odb"

verdicts="python3 scripts/signoff_verdicts.py"
run_case verdicts_pass pass '^SIGNOFF VERDICTS PASS: 1 runs' $verdicts "$fixtures/verdicts/pass"
run_case verdicts_fail fail 'verdicts/fail +FAIL +bfc_pipe \(release\)' $verdicts "$fixtures/verdicts/pass" "$fixtures/verdicts/fail"
run_case verdicts_none fail 'verdicts/none +ERROR .*has no verdict' $verdicts "$fixtures/verdicts/none"
run_case verdicts_missing fail 'missing or cannot be read' $verdicts "$work/missing"
run_case verdicts_not_json fail 'is not JSON' $verdicts "$work/verdicts_truncated"

# The excerpt keeps every note of a check, the fifth survivor included.
excerpt="python3 scripts/signoff_excerpt.py"
run_case excerpt_all_notes pass 'note: survivor 40 \(all\): fifth note' $excerpt "$fixtures/excerpt/report.json" fixture
run_case excerpt_no_verdict fail 'no verdict or no checks' $excerpt "$fixtures/verdicts/none/report.json" fixture

# The slew-indexed views: two fixture views merge into tables, and a difference outside a check's value,
# a file of another length or transitions out of order stop the merge.
merge="python3 flow/scripts/merge_slew_views.py --library merged --out $work/merged.lib"
views=tests/checks/slew_views
merge_table() {
  $merge --slews 0,40 "$views/view_t0.lib" "$views/view_t40.lib" && cat "$work/merged.lib"
}
run_case merge_views_table pass 'values\("-12\.00000, 3\.25000"\)' merge_table
run_case merge_views_other_line fail 'line 10 differs between the files outside a scalar constraint' \
  $merge --slews 0,40 "$views/view_t0.lib" "$views/view_t40_cap.lib"
run_case merge_views_length fail 'view_short.lib has 11 lines' $merge --slews 0,40 "$views/view_t0.lib" "$views/view_short.lib"
run_case merge_views_order fail 'the transitions must rise strictly' $merge --slews 40,0 "$views/view_t0.lib" "$views/view_t40.lib"

merge_measured() {
  $merge --slews 0,40 --measured "$views/derated_t0.tsv,$views/derated_t40.tsv" "$@" \
    "$views/view_t0.lib" "$views/view_t40.lib" && cat "$work/merged.lib"
}
run_case merge_views_measured pass 'values\("-8\.00000, 7\.50000"\)' \
  merge_measured --nominal "$views/nominal_t0.tsv,$views/nominal_t40.tsv"
run_case merge_views_unequal fail 'd setup_rising rise at 40: the nominal measure 6\.500 is not the model.s 5\.500' \
  merge_measured --nominal "$views/nominal_t0.tsv,$views/nominal_t40_unequal.tsv"
run_case merge_views_keep_unequal pass 'nominal values kept, d setup_rising rise at 40' \
  merge_measured --nominal "$views/nominal_t0.tsv,$views/nominal_t40_unequal.tsv" --keep-unequal

# B1's reference names: counter segments in the other form are renamed to the guide's names, and a counter
# that is short of a register, or absent from the guide, stops the script.
python3 - "$work" <<'NETLISTS'
import sys
work = sys.argv[1]
def counter(scope, form, skip=None):
    keys = [(k, b) for k in range(4) for b in range(12)] if form == "four" else [(0, b) for b in range(48)]
    return "".join(f"  DFFHQNx1_ASAP7_75t_L \\{scope}.segment_q[{w}][{b}]$_SDFFCE_PN0P_  (\n    .CLK(clk)\n  );\n"
                   for w, b in keys if (w, b) != skip)
def netlist(name, body):
    with open(f"{work}/{name}.v", "w") as out:
        out.write("module top (clk);\n  input clk;\n" + body + "endmodule\n")
netlist("names_guide", counter("u.g_count[0]", "four") + counter("u.g_count[1]", "one"))
netlist("names_reference", counter("u.g_count[0]", "one") + counter("u.g_count[1]", "four"))
netlist("names_short", counter("u.g_count[0]", "one", skip=(0, 40)) + counter("u.g_count[1]", "four"))
netlist("names_other", counter("u.g_count[0]", "one") + counter("v.g_count[1]", "four"))
NETLISTS
names() {
  python3 flow/b1/register_names.py --guide "$work/names_guide.v" --out "$work/names_out.v" --reference "$@" &&
    grep -c 'segment_q\[3\]\[11\]\|segment_q\[0\]\[47\]' "$work/names_out.v"
}
run_case names_renamed pass '96 registers renamed' names "$work/names_reference.v"
run_case names_short fail 'u\.g_count\[0\]\.segment_q is neither four 12-bit words nor one 48-bit word \(47' \
  names "$work/names_short.v"
run_case names_no_counter fail 'v\.g_count\[1\]: no such counter' names "$work/names_other.v"

# Bump feed points: a die with two M9 stripes per rail gets its bumps, and a grid without M9 stops.
cat > "$work/bumps.def" <<'DEF'
VERSION 5.8 ;
DESIGN bumps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 22000 0 ) ( 22000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 72000 0 ) ( 72000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 48000 0 ) ( 48000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 98000 0 ) ( 98000 100000 ) ;
END SPECIALNETS
END DESIGN
DEF
bumps() {
  python3 scripts/bump_sources.py --config signoff/bfc_top.toml --out "$work/bumps.toml" --def "$@" &&
    signoff validate "$work/bumps.toml"
}
run_case bumps_fed pass 'VSS 1 bumps, 3 feed points' bumps "$work/bumps.def"
run_case bumps_no_m9 fail 'grid\.def: no M9 stripe of VDD' bumps "$fixtures/grid.def"

# The four-state run plants its own fault and passes only when the bench finds it.
run_case fourstate_self_test pass '^FOURSTATE SELF-TEST PASS' env FOURSTATE_OUT="$work/fourstate" scripts/fourstate.sh --self-test

if [ $wrong -ne 0 ]; then
  echo "SELF-TESTS FAIL: $wrong of $total cases wrong"
  exit 1
fi
echo "SELF-TESTS PASS: $total cases"
