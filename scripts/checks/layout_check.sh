#!/usr/bin/env bash
set -u

check=${1:-}
shift
paths=()
for path in "$@"; do
  paths+=("$(realpath -m "$path")")
done
cd "$(dirname "$0")/../.."

case "$check" in
  slvt) defaults="build/bfc_pipe/8_route.odb build/bfc_rebuild/8_route.odb build/bfc_top/8_route.odb" ;;
  utilization) defaults="build/bfc_pipe/8_route.odb build/bfc_rebuild/8_route.odb" ;;
  channels) defaults="build/bfc_top/8_route.odb" ;;
  *)
    echo "usage: $0 slvt|utilization|channels [DATABASE ...]"
    exit 2
    ;;
esac
if [ ${#paths[@]} -gt 0 ]; then
  databases="${paths[*]}"
else
  databases=$defaults
fi

# RUN
# openroad takes no script arguments, so the databases go by the environment.
output=$(CHECK_DATABASES="$databases" openroad -no_splash -no_init -threads 1 -exit "scripts/checks/$check.tcl" 2>&1)
code=$?
echo "$output" | grep -v '^OpenROAD \|^Features included\|license\|^Components of this program'

# A crash or an error outside the script's own verdict must still fail.
verdict=$(echo "$output" | grep "^CHECK $check " | tail -1)
if [ -z "$verdict" ]; then
  echo "CHECK $check FAIL: openroad ended with code $code and no verdict"
  exit 2
fi
if [ $code -eq 0 ] && [[ "$verdict" == "CHECK $check PASS" ]]; then
  exit 0
fi
[ $code -ne 0 ] || code=1
exit $code
