#!/bin/bash
# Every check of a landing, in order; each step's log is in build/ci, and the last line counts them
set -u

cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$(readlink -m build)" "$logs"
passed=0
failed=0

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

# must_fail NAME COMMAND...: a check on a bad input, which must exit non-zero
must_fail() {
  name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL  $name: the check passed a bad input, see $logs/$name.log"
  else
    passed=$((passed + 1))
    echo "PASS  $name (rejected as it should be)"
  fi
}

# Model and vectors
step model python3 tests/test_model.py
step vectors bash -c 'python3 model/gen_vectors.py --out build/ci/cases > /dev/null &&
  for file in tests/cases/*.hex; do cmp "$file" "build/ci/cases/$(basename "$file")" || exit 1; done'

# Sign-off checks of the sources
step signoff-bench signoff run signoff/hog.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# Own simulations
step unit-periphery tb/unit/run.sh
step unit-input tb/unit/run_input.sh
step unit-frontend tb/unit/run_frontend.sh
step unit-normalizer tb/unit/run_normalizer.sh
step unit-backend tb/unit/run_backend.sh
step xcheck scripts/xcheck.sh
step bist-latency-bad-input tests/bist_latency_bad.sh build/ci/bist_latency_bad
step pin-table-bad-input tests/pin_table_bad.sh build/ci/pin_table_bad
step antennas-bad-input tests/antenna_strict_bad.sh build/ci/antenna_strict

# Flow through placement, its floorplan and scan targets, and the early sign-off run
step flow make place NUM_CORES=8
step floorplan make check-floorplan
must_fail floorplan-bad-input python3 scripts/check_floorplan.py tests/cases/floorplan_mirrored_macro.json
step floorplan-capture-bad-input tests/floorplan_capture_bad.sh build/flow/floorplan.json build/ci/floorplan_capture
step early make early

# Scan chains of the placed design, and the own layout checks on bad inputs
step scan-shift-placed bash -c 'make build/flow/placed.v && SIMULATORS=verilator scripts/scan_shift.sh build/flow/placed.v build/ci/scan_shift'
step scan-shift-bad-input tests/scan_shift_bad.sh build/flow/placed.v build/ci/scan_shift_bad
step rf-net-length-bad-input tests/rf_net_length_bad.sh build/ci/rf_net_length
step eco-limits-bad-input tests/eco_limits_bad.sh build/ci/eco_limits

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
