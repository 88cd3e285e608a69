#!/bin/bash
# Broken copies of a netlist, each of which scripts/scan_shift.sh must reject for the expected reason
# Usage: tests/scan_shift_bad.sh [NETLIST] [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(readlink -m "${1:-$root/build/flow/final.v}")
work=$(readlink -m "${2:-$root/build/scan_shift_bad}")
status=0

fail() {
  echo "SCAN SHIFT BAD FAIL: $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Chain order of the netlist as given, which must pass the trace
SIMULATORS="" "$root/scripts/scan_shift.sh" "$netlist" "$work/good" > "$work/good.log" 2>&1 \
  || fail "the netlist as given does not trace, see $work/good.log"

# flop CHAIN: the flip-flop in the middle of a chain
flop() {
  awk -v chain="$1" '$1 == chain { names[$2] = $3; count++ } END { print names[int(count / 2)] }' \
    "$work/good/chains.txt"
}

# broken NAME INSTANCE PIN VALUE: a copy with one pin of one instance reconnected
# VALUE is a net as written in the netlist, or Q:INSTANCE for the net on that instance's Q.
broken() {
  python3 - "$netlist" "$work/$1.v" "$2" "$3" "$4" <<'EOF' || fail "cannot make $work/$1.v"
import re
import sys

source, target, instance, pin, value = sys.argv[1:]
text = open(source).read()


def block(name):
    found = re.search(r"\n\s*sg13g2_\w+\s+(\\" + re.escape(name) + r" |" + re.escape(name) + r"\s)\s*\((.*?)\);",
                      text, re.S)
    if not found:
        sys.exit(f"instance {name} not found")
    return found


if value.startswith("Q:"):
    value = re.search(r"\.Q\(([^()]*)\)", block(value[2:]).group(2)).group(1)
found = block(instance)
pins, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({value})", found.group(2))
if count != 1:
    sys.exit(f"pin {pin} of {instance} not found")
open(target, "w").write(text[:found.start(2)] + pins + text[found.end(2):])
EOF
}

# expect NAME PATTERN SIMULATORS: the check must fail and print a line matching PATTERN
expect() {
  SIMULATORS=$3 "$root/scripts/scan_shift.sh" "$work/$1.v" "$work/$1" > "$work/$1.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -qE "$2" "$work/$1.log"; then
    echo "PASS  $1: rejected, $(grep -m 1 -E "$2" "$work/$1.log")"
  else
    echo "FAIL  $1: exit $result without a line matching '$2', see $work/$1.log"
    status=1
  fi
}

# Chain 5 picks up the second half of chain 9
broken relinked "$(flop 5)" SCD "Q:$(flop 9)"
expect relinked "^chain  5: .*FAIL \(reaches input scan_in\[9\]\)" ""

# Chain 3 cut in the middle
broken cut "$(flop 3)" SCD ""
expect cut "^chain  3: .*FAIL \(.*open|^chain  3: .*FAIL \(undriven" ""

# A flip-flop of chain 7 that never shifts, so the trace passes and only the simulation can fail
broken no_shift "$(flop 7)" SCE "1'b0"
expect no_shift "^verilator: chain  7: .*FAIL" verilator

[ $status -eq 0 ] && echo "SCAN SHIFT BAD PASS: every broken netlist was rejected"
exit $status
