#!/bin/bash
# flow/gds.py on the streamed final GDS, then on a DEF with one via taken out and on a
# stream log with a missing LEF. Exits 0 only when the good input passes and both bad ones fail.
set -u

cd "$(dirname "$0")/.."
flow=build/flow
work=$(readlink -m "${1:-build/tests/gds_check}")
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
settings=$(make -s -f Makefile -f - print-stream-settings <<'EOF'
print-stream-settings:
	@echo $(STREAM_LEFS)
	@echo '$(GDS_ALLOW_EMPTY)'
EOF
)
lefs=$(echo "$settings" | sed -n 1p)
export GDS_ALLOW_EMPTY=$(echo "$settings" | sed -n 2p)
for file in "$flow/final.def" "$flow/final.gds" "$flow/logs/stream.log"; do
  if [ ! -s "$file" ]; then
    echo "gds_check_bad: $file is missing: run make gds first"
    exit 1
  fi
done
if [ -z "$lefs" ]; then
  echo "gds_check_bad: the Makefile gave no LEF files"
  exit 1
fi

failed=0

# expect NAME STATUS PATTERN DEF LOG: runs the check, which must exit with STATUS (0 or nonzero)
# and print a line matching PATTERN
expect() {
  name=$1
  status=$2
  pattern=$3
  # shellcheck disable=SC2086
  "$python" flow/gds.py --def "$4" --gds "$flow/final.gds" --log "$5" --top hog_engine --lef $lefs \
    > "$work/$name.log" 2>&1
  code=$?
  head -n 3 "$work/$name.log"
  if { [ "$status" = 0 ] && [ "$code" -ne 0 ]; } || { [ "$status" != 0 ] && [ "$code" -eq 0 ]; } ||
    ! grep -Eq "$pattern" "$work/$name.log"; then
    echo "gds_check_bad: $name: exit $code, expected $status with a line matching '$pattern'"
    failed=1
  else
    echo "gds_check_bad: $name: exit $code as expected"
  fi
}

# Good input
expect streamed 0 "vias of" "$flow/final.def" "$flow/logs/stream.log"

# One via placement is dropped from the DEF's nets, so the GDS has one more
line=$(awk '/^NETS/ {nets = 1} nets && /\) Via[0-9]_[A-Z]+/ {print NR; exit}' "$flow/final.def")
if [ -z "$line" ]; then
  echo "gds_check_bad: no via found in the nets of $flow/final.def"
  exit 1
fi
sed -E "${line}s/\) Via[0-9]_[A-Z]+/)/" "$flow/final.def" > "$work/missing_via.def"
expect missing-via 1 "^ERROR via Via[0-9]_[A-Z]+: [0-9]+ in the DEF, [0-9]+ in the GDS" \
  "$work/missing_via.def" "$flow/logs/stream.log"

# A LEF that the stream did not find
cp "$flow/logs/stream.log" "$work/missing_lef.log"
echo "Warning: LEF file not found: sg13g2_stdcell.lef" >> "$work/missing_lef.log"
expect missing-lef 1 "^ERROR .*not found" "$flow/final.def" "$work/missing_lef.log"

if [ "$failed" -ne 0 ]; then
  echo "gds_check_bad: FAIL"
  exit 1
fi
echo "gds_check_bad: PASS, the check rejects both bad inputs"
