#!/usr/bin/env bash
# Streams a level's routed DEF to GDS with KLayout, merging the kit's cell layouts and any GDS named
# after the level (the partitions', at the top). Usage: stream_gds.sh BUILD_DIR LEVEL [GDS ...]
set -euo pipefail
dir=$(cd "$1" && pwd)
level=$2
shift 2
extra=()
for file in "$@"; do extra+=("$(cd "$(dirname "$file")" && pwd)/$(basename "$file")"); done
source "$dir/synth/objects/vars.sh"
python=${PYTHON_EXE:-python3}
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" --output "$dir/klayout.lyt" \
  --lef-files "$TECH_LEF" $SC_LEF $ADDITIONAL_LEFS --reference-dir "$dir"
# The SRAM models have no layout in the kit; their cells stay empty, as the kit's flow allows.
export GDS_ALLOW_EMPTY="fakeram.*"
klayout -zz -rd design_name="$level" -rd in_def="$dir/8_route.def" \
  -rd in_files="$GDS_FILES ${extra[*]}" -rd seal_file="" -rd out_file="$dir/8_route.partial.gds" \
  -rd tech_file="$dir/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" \
  2>&1 | tee "$dir/logs/gds.log"
if grep -q "ERROR" "$dir/logs/gds.log"; then
  echo "stream_gds: errors while streaming $level" >&2
  exit 1
fi
mv "$dir/8_route.partial.gds" "$dir/8_route.gds"
