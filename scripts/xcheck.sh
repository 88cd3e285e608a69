#!/bin/sh
# Four-state reset simulation on Icarus: fails on an unknown control output, a missing file or a build error
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/xcheck
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

mkdir -p "$build" || fail "cannot create $build"

# RTL in the order that design.json gives
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read design.json"
sources=""
for file in $rtl; do
  [ -f "$root/$file" ] || fail "missing $file"
  sources="$sources $root/$file"
done

# Kit models: SRAMs in their functional form, the clock gate from the standard cells
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for file in $models "$root/tb/xcheck_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" $models $sources "$root/tb/xcheck_tb.sv" \
  > "$build/build.log" 2>&1 || fail "build, see $build/build.log"

vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || fail "simulation, see $build/run.log"
grep "^XCHECK" "$build/run.log"
[ "$(grep '^XCHECK' "$build/run.log" | tail -n 1)" = "XCHECK PASS" ] || fail "see $build/run.log"
