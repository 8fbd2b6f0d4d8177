#!/usr/bin/env bash
# Rebuilds the block from an empty flow folder to GDS, then runs the sign-off
# command and the project's own checks. Every check runs even when an
# earlier one fails, and the script fails if any of them did.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
logs=build/signoff/own
final=build/flow/results/asap7/tynset/base/6_final.odb
rm -rf build/flow "$logs"
mkdir -p "$logs"

failed=()
check() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s, $logs/$name.log)"
    failed+=("$name")
  fi
}

check flow make -f flow/Makefile finish NUM_CORES="$jobs"
if [ ! -f "$final" ]; then
  echo "signoff: the flow gave no final database"
  exit 1
fi

# Only SIGNOFF PASS passes here. OPEN (every miss listed as pending) is
# still a miss.
check signoff bash -c "signoff run signoff/tynset.toml -j $jobs 2>&1 | tee /dev/stderr | tail -n 1 | grep -q 'SIGNOFF PASS'"
check scan-shift make scan-sim SCAN_DB="$final"
check four-state make fourstate
check clock-tree make -f flow/Makefile clock_report CLOCK_DB="$final"
check floorplan make -f flow/Makefile final_floorplan
check rule-check make -f flow/Makefile rule_check

for name in signoff scan-shift four-state clock-tree floorplan rule-check; do
  tail -n 3 "$logs/$name.log" | sed "s/^/$name: /"
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every check passed"
