#!/bin/bash
# Broken copies of the memory-test mux, each of which the +test=bist run of tb/hog_tb.sv must fail
# Usage: tests/bist_latency_bad.sh [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(readlink -m "${1:-$root/build/bist_latency_bad}")
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mux=$root/rtl/hog_bist_mux.sv
status=0

fail() {
  echo "BIST LATENCY BAD FAIL: $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
cd "$root" || fail "cannot enter $root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"

# broken NAME PERL_EXPRESSION: a copy of the mux with one edit, which must change the file
broken() {
  perl -0pe "$2" "$mux" > "$work/$1.sv" || fail "cannot make $work/$1.sv"
  cmp -s "$mux" "$work/$1.sv" && fail "the edit for $1 matches nothing in $mux"
}

# expect NAME PATTERN: the bench built on the copy must end in BENCH FAIL with a line matching PATTERN
expect() {
  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module hog_tb --Mdir "$work/$1.obj" -o hog_tb tb/models/sg13g2_slgcp_1.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ${rtl/rtl\/hog_bist_mux.sv/$work/$1.sv} tb/hog_tb.sv \
    > "$work/$1.build.log" 2>&1 || fail "build of $1, see $work/$1.build.log"
  "$work/$1.obj/hog_tb" +test=bist +seed=4 +period_ns=8.51 > "$work/$1.log" 2>&1
  if [ "$(grep '^BENCH' "$work/$1.log" | tail -n 1)" = "BENCH FAIL" ] && grep -qE "$2" "$work/$1.log"; then
    echo "PASS  $1: rejected, $(grep -m 1 -E "$2" "$work/$1.log")"
  else
    echo "FAIL  $1: no BENCH FAIL with a line matching '$2', see $work/$1.log"
    status=1
  fi
}

# Read data one clock early, straight from the capture registers as before the crossing registers
broken early 's/\(select_stage4\[2\] \? south_crossing : north_crossing\)/(select_stage3[2] ? south_read_data : north_read_data)/'
expect early "bist_dout: expected"

# South word not held, so a back-to-back read of the same macro overwrites it
broken south_not_held 's/case \(select_stage3\[1:0\]\)(\s+2.d0: south)/case (select_stage4[1:0])$1/;
  s/\n\s*south_crossing <= south_read_data;//; s/\? south_crossing/? south_read_data/'
expect south_not_held "bist_dout: expected"

# bist_dout cleared one clock late after bist_en falls
broken late_zero 's/bist_dout <= enable_stage1 \?/bist_dout <= (enable_stage1 | enable_stage2) ?/'
expect late_zero "bist_dout is [0-9a-f]+ while memory test is off"

[ $status -eq 0 ] && echo "BIST LATENCY BAD PASS: every broken copy was rejected"
exit $status
