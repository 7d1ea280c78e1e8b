#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [VERILOG_FILE...], by default the RTL of design.json
# or a netlist when given. XCHECK_BUILD names the output folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

if [ $# -gt 0 ]; then
  design=("$@")
else
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root")
fi

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

mkdir -p "$build"

# Icarus prints a "sorry" for each conditional timing path of the cell models
# and for always_comb blocks that it makes sensitive to whole vectors. Both are
# harmless here, so every other line of the log is shown.
benign="ifnone with an edge-sensitive path|constant selects in always_"
if ! iverilog -g2012 -DFUNCTIONAL -s sgm_engine_xcheck_tb -o "$build/xcheck.vvp" \
     "$root/tests/xcheck/sgm_engine_xcheck_tb.sv" "${design[@]}" "${models[@]}" \
     > "$build/compile.log" 2>&1; then
  grep -Ev "$benign" "$build/compile.log" | head -n 20 || true
  echo "XCHECK FAIL: Icarus could not build the design, see $build/compile.log"
  exit 1
fi
grep -Ev "$benign" "$build/compile.log" || true

vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
grep "^XCHECK" "$build/run.log" || true

if grep -q "^XCHECK PASS" "$build/run.log" && ! grep -q "^XCHECK FAIL" "$build/run.log"; then
  exit 0
fi
if ! grep -q "^XCHECK \(PASS\|FAIL\)" "$build/run.log"; then
  tail -n 5 "$build/run.log"
  echo "XCHECK FAIL: the simulation ended without a result, see $build/run.log"
fi
exit 1
