#!/bin/bash
# The block to GDS, its hand-off views, the sign-off run and every own check; the last line counts them
set -u

cd "$(dirname "$0")/.."
logs=build/signoff-logs
mkdir -p "$(readlink -m build)" "$logs"
passed=0
failed=0
cores=${NUM_CORES:-8}

# step NAME COMMAND...: runs the command, which must exit 0
step() {
  name=$1
  shift
  start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), see $logs/$name.log"
    tail -n 20 "$logs/$name.log"
  fi
}

# Flow to GDS and the hand-off views
step flow make final NUM_CORES="$cores"
step views make gds views NUM_CORES="$cores"
step views-check make views-check NUM_CORES="$cores"
step views-check-bad-input tests/views_check_bad.sh build build/tests/views_check
step gds-check-bad-input tests/gds_check_bad.sh build/tests/gds_check

# Own checks of the layout
step power-sources bash -c 'openroad -python -no_init scripts/power_sources.py --odb build/flow/grid.odb \
  --out build/hog.power.toml && cmp build/hog.power.toml signoff/hog.power.toml'
step stage-counts make stage-counts
step crossing-nets make crossing-nets
step clock-report make clock-report CLOCK_STAGE=final NUM_CORES="$cores"
step rf-net-length make check-rf-nets
step antennas make check-antennas NUM_CORES="$cores"
step antennas-bad-input tests/antenna_strict_bad.sh build/tests/antenna_strict
step scan-shift make scan-shift

# Sign-off, every check
step signoff signoff run signoff/hog.toml -j "$cores" --record

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
