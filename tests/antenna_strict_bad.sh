#!/bin/bash
# scripts/antenna_strict.sh on the layouts of tests/cases/antenna_cases.py: a gate at a ratio of 400
# must fail, one at 210 must pass with its gate listed, the first with a diode must pass with none, and
# a missing GDS must fail.
set -u

cd "$(dirname "$0")/.."
work=$(readlink -m "${1:-build/tests/antenna_strict}")
mkdir -p "$work"
klayout -b -r tests/cases/antenna_cases.py -rd out="$work/cases" > "$work/cases.log" 2>&1 ||
  { cat "$work/cases.log"; echo "antenna_strict_bad: the cases were not written"; exit 1; }

failed=0

# expect NAME STATUS PATTERN GDS: runs the check, which must exit with STATUS and print PATTERN
expect() {
  NUM_CORES=2 scripts/antenna_strict.sh "$4" antenna_case "$work/$1" > "$work/$1.log" 2>&1
  code=$?
  tail -n 2 "$work/$1.log"
  if { [ "$2" = 0 ] && [ "$code" -ne 0 ]; } || { [ "$2" != 0 ] && [ "$code" -eq 0 ]; } ||
      ! grep -Eq "$3" "$work/$1.log"; then
    echo "antenna_strict_bad: $1: exit $code, expected $2 with a line matching '$3'"
    failed=1
  else
    echo "antenna_strict_bad: $1: exit $code as expected"
  fi
}

expect over 1 "^over +400.0 against 200 on Metal1" "$work/cases/over.gds"
expect standing 0 "^stands +210.0 against 200 on Metal1" "$work/cases/standing.gds"
expect protected 0 "^0 gates over a limit" "$work/cases/protected.gds"
expect missing 1 "FAIL, no GDS" "$work/cases/missing.gds"

if [ "$failed" -ne 0 ]; then
  echo "antenna_strict_bad: FAIL"
  exit 1
fi
echo "antenna_strict_bad: PASS, the check rejects both bad inputs"
