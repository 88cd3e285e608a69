#!/bin/bash
# scripts/check_floorplan.py on copies of a floorplan report with the SRAM capture cells changed.
# Every capture register and gate is first put on its read-data pin, which must pass; then one register
# is moved 100 um away, one is removed and one gate is moved 100 um away, and each must fail.
# Usage: tests/floorplan_capture_bad.sh [FLOORPLAN_JSON] [WORK_DIR]
set -u

cd "$(dirname "$0")/.."
report=$(readlink -m "${1:-build/flow/floorplan.json}")
work=$(readlink -m "${2:-build/tests/floorplan_capture}")
mkdir -p "$work"
if [ ! -s "$report" ]; then
  echo "floorplan_capture_bad: $report is missing: run make check-floorplan first"
  exit 1
fi

# edited NAME CHANGE: a copy of the report with the capture cells on their pins, then CHANGE applied
# CHANGE is none, move-register, remove-register or move-gate.
edited() {
  python3 - "$report" "$work/$1.json" "$2" <<'EOF' || { echo "floorplan_capture_bad: cannot write $work/$1.json"; exit 1; }
import json
import sys

source, target, change = sys.argv[1:]
report = json.load(open(source))
captures = report["captures"]
for capture in captures.values():
    for register in capture["registers"]:
        if register["pin"] in capture["read_pins"]:
            register["d_pin"] = list(capture["read_pins"][register["pin"]])
            register["distance"] = 0.0
    gate = capture["gate"]
    gate["center"] = list(capture["read_pins"][gate["pin"]])
    gate["distance"] = 0.0

register = captures["u_mem_w"]["registers"][0]
if change == "move-register":
    register["d_pin"][0] += 100.0
    register["distance"] = 100.0
    print(f"moved {register['name']} 100 um from {register['pin']}")
elif change == "remove-register":
    removed = captures["u_mem_l0"]["registers"].pop()
    print(f"removed {removed['name']}")
elif change == "move-gate":
    gate = captures["u_mem_p1"]["gate"]
    gate["center"][1] += 100.0
    gate["distance"] = 100.0
    print(f"moved {gate['name']} 100 um from {gate['pin']}")
json.dump(report, open(target, "w"), indent=1)
EOF
}

failed=0

# expect NAME STATUS PATTERN: runs the check on NAME.json; STATUS 0 means no capture line may fail,
# nonzero means the check must exit nonzero and print a line matching PATTERN
expect() {
  python3 scripts/check_floorplan.py "$work/$1.json" > "$work/$1.log" 2>&1
  code=$?
  if [ "$2" = 0 ]; then
    if grep -E "^FAIL .*(capture|read-data)" "$work/$1.log"; then
      echo "floorplan_capture_bad: $1: capture cells on their pins failed"
      failed=1
    else
      echo "floorplan_capture_bad: $1: capture checks pass as expected"
    fi
  elif [ "$code" -ne 0 ] && grep -Eq "$3" "$work/$1.log"; then
    echo "floorplan_capture_bad: $1: rejected, $(grep -m 1 -E "$3" "$work/$1.log")"
  else
    echo "floorplan_capture_bad: $1: exit $code without a line matching '$3', see $work/$1.log"
    failed=1
  fi
}

edited on_pins none
expect on_pins 0

edited moved_register move-register
expect moved_register nonzero "^FAIL  u_mem_w capture registers within 40 um .*1 beyond: u_mem_w\.read_data.* 100\.0 um"

edited removed_register remove-register
expect removed_register nonzero "^FAIL  u_mem_l0 captures 31 of 32 read-data bits"

edited moved_gate move-gate
expect moved_gate nonzero "^FAIL  u_mem_p1\.u_capture_gate\.u_cell 100\.0 um from the nearest read-data pin"

if [ "$failed" -ne 0 ]; then
  echo "floorplan_capture_bad: FAIL"
  exit 1
fi
echo "floorplan_capture_bad: PASS, the check rejects every moved or missing capture cell"
