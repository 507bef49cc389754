#!/usr/bin/env bash
# usage: tests/check_floorplan.sh [BUILD_DIR], from the project root
set -u
build=${1:-build/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

run() {
  FLOORPLAN_DB=$1 FLOORPLAN_CASE=${2:-} openroad -no_init -exit tests/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'
  return "${PIPESTATUS[0]}"
}

status=0
for db in "$build/2_floorplan.odb" "$build/3_place.odb"; do
  echo "== $db"
  if [ ! -f "$db" ]; then
    echo "FAIL: $db is missing"
    status=1
  elif ! run "$db"; then
    status=1
  fi
done

# the planted faults must each be reported, and must fail the check
case=tests/cases/floorplan_faults.tcl
echo "== $case"
if output=$(run "$build/3_place.odb" "$case"); then
  echo "FAIL: the check passed with the planted faults"
  status=1
fi
for item in $(sed -n 's/^set expected_failures {\(.*\)}$/\1/p' "$case"); do
  if grep -q "^FAIL $item:" <<<"$output"; then
    echo "planted fault found: $item"
  else
    echo "FAIL: the planted $item fault was not reported"
    status=1
  fi
done

[ "$status" -eq 0 ] && echo "check_floorplan: 3 passed, 0 failed" || echo "check_floorplan: failed"
exit "$status"
