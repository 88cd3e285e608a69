#!/bin/bash
# scripts/rf_net_length.py on a tiny routed block whose read net is too long, and on the same block unrouted.
# Exits 0 only when the check rejects both for the right reason and accepts the routed block under a loose limit.
set -u

cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
work=$(readlink -m "${1:-build/tests/rf_net_length}")
mkdir -p "$work"
rm -f "$work/placed.odb" "$work/routed.odb"
export RF_CASE_DIR=$work

if ! openroad -no_init -exit -threads 4 tests/cases/rf_net_length_long.tcl > "$work/build.log" 2>&1 ||
  [ ! -f "$work/routed.odb" ] || [ ! -f "$work/placed.odb" ]; then
  tail -n 20 "$work/build.log"
  echo "rf_net_length_bad: the test block could not be built, see $work/build.log"
  exit 1
fi

failed=0

# expect NAME STATUS PATTERN ARGS...: runs the check, which must exit with STATUS (0 or nonzero)
# and print a line matching PATTERN
expect() {
  name=$1
  status=$2
  pattern=$3
  shift 3
  openroad -python -no_init scripts/rf_net_length.py "$@" > "$work/$name.log" 2>&1
  code=$?
  sed -n '/^Start registers/,$p' "$work/$name.log"
  if { [ "$status" = 0 ] && [ "$code" -ne 0 ]; } || { [ "$status" != 0 ] && [ "$code" -eq 0 ]; } ||
    ! grep -Eq "$pattern" "$work/$name.log"; then
    echo "rf_net_length_bad: $name: exit $code, expected $status with a line matching '$pattern'"
    failed=1
  else
    echo "rf_net_length_bad: $name: exit $code as expected"
  fi
  echo
}

expect long nonzero "^longer than 250 um: read_data_buffered " --odb "$work/routed.odb"
expect unrouted nonzero "FAIL, not routed" --odb "$work/placed.odb"
expect loose-limit 0 "^rf_net_length: PASS" --odb "$work/routed.odb" --limit 2000

exit $failed
