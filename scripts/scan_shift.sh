#!/bin/bash
# Scan shift of a gate-level netlist: chains traced from the netlist, then shifted on Verilator and Icarus
# Usage: [SEED=n] [SIMULATORS="verilator icarus"] scripts/scan_shift.sh [NETLIST] [WORK_DIR]
# SIMULATORS set empty stops after the chain trace.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(readlink -m "${1:-$root/build/flow/final.v}")
work=$(readlink -m "${2:-$root/build/scan_shift}")
seed=${SEED:-1}
jobs=4

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

# Inputs
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
sram_libs="$sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
sram_libs+=" $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
sram_models="$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_models+=" $sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
for file in "$netlist" $cell_lib $sram_libs $sram_models "$root/tb/models/sg13g2_slgcp_1.sv" \
  "$root/tb/scan_shift_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
chains=$(sed -n 's/^export SCAN_CHAINS *= *\([0-9]*\)$/\1/p' "$root/flow/config.mk")
max_length=$(sed -n 's/^export SCAN_CHAIN_MAX_LENGTH *= *\([0-9]*\)$/\1/p' "$root/flow/config.mk")
[ -n "$chains" ] && [ -n "$max_length" ] || fail "no SCAN_CHAINS or SCAN_CHAIN_MAX_LENGTH in flow/config.mk"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "Netlist $netlist, seed $seed"

# Cell models from the slow Liberty, and the netlist as JSON for the trace
# The clock gate is a state table in the Liberty, which read_liberty skips, so the simulations take the
# model in tb/models instead.
start=$SECONDS
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v; \
  design -reset; read_liberty -lib $cell_lib $sram_libs; read_verilog $netlist; \
  hierarchy -check -top hog_engine; write_json $work/netlist.json" > /dev/null 2>&1 \
  || fail "yosys, see $work/yosys.log"
echo "Netlist read in $((SECONDS - start)) s"

# Chains
start=$SECONDS
python3 "$root/scripts/scan_shift_trace.py" "$work/netlist.json" --chains "$chains" --max-length "$max_length" \
  --table "$work/chains.hex" --order "$work/chains.txt" > "$work/trace.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$work/trace.log"
  fail "chain trace, see $work/trace.log"
fi
tail -n 1 "$work/trace.log"
echo "Chains traced in $((SECONDS - start)) s"

# Gate-level simulation on each simulator
# Verilator is two-state, so its flip-flops start random and a chain not filled by shifting shows as
# mismatches. Icarus starts them at X, and X on scan_out counts as a mismatch.
simulators=${SIMULATORS-verilator icarus}
sources="$work/cells.v $root/tb/models/sg13g2_slgcp_1.sv $sram_models $netlist $root/tb/scan_shift_tb.sv"
for simulator in $simulators; do
  start=$SECONDS
  case $simulator in
    verilator)
      timeout 3600 verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --x-assign unique --x-initial unique --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
        $sources > "$work/verilator.build.log" 2>&1 || fail "Verilator build, see $work/verilator.build.log"
      run=("$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed") ;;
    icarus)
      timeout 3600 iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift_tb.vvp" $sources \
        > "$work/icarus.build.log" 2>&1 || fail "Icarus build, see $work/icarus.build.log"
      run=(vvp -n "$work/scan_shift_tb.vvp") ;;
    *)
      fail "unknown simulator $simulator" ;;
  esac
  echo "$simulator build in $((SECONDS - start)) s"

  start=$SECONDS
  log=$work/$simulator.run.log
  timeout 3600 "${run[@]}" +chains="$work/chains.hex" +seed="$seed" > "$log" 2>&1 \
    || fail "$simulator simulation, see $log"
  echo "$simulator simulation in $((SECONDS - start)) s"
  grep -E "^chain|^SCAN SHIFT" "$log" | sed "s/^/$simulator: /"
  [ "$(grep '^SCAN SHIFT' "$log" | tail -n 1 | cut -d: -f1)" = "SCAN SHIFT PASS" ] || fail "$simulator, see $log"
done
echo "SCAN SHIFT PASS: $(tail -n 1 "$work/trace.log" | cut -d' ' -f3-), simulated on ${simulators:-no simulator}"
