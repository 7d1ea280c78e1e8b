#!/usr/bin/env bash
# Usage: scripts/held_data.sh [RTL_FOLDER], by default rtl/ of this checkout.
# The files of design.json under rtl/ are taken from RTL_FOLDER instead.
# HELD_BUILD names the output folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${HELD_BUILD:-$root/build/held_data}
rtl=$(cd "${1:-$root/rtl}" && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

mapfile -t design < <(python3 -c '
import json, sys
root, rtl = sys.argv[1], sys.argv[2]
for name in json.load(open(root + "/design.json"))["files"]:
    print(rtl + name[3:] if name.startswith("rtl/") else root + "/" + name)
' "$root" "$rtl")

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

mkdir -p "$build"

# Same harmless Icarus "sorry" lines as in scripts/xcheck.sh
benign="ifnone with an edge-sensitive path|constant selects in always_"
if ! iverilog -g2012 -DFUNCTIONAL -s sgm_engine_held_tb -o "$build/held.vvp" \
     "$root/tests/held/sgm_engine_held_tb.sv" "${design[@]}" "${models[@]}" \
     > "$build/compile.log" 2>&1; then
  grep -Ev "$benign" "$build/compile.log" | head -n 20 || true
  echo "HELD DATA FAIL: Icarus could not build the design from $rtl, see $build/compile.log"
  exit 1
fi
grep -Ev "$benign" "$build/compile.log" || true

vvp -n "$build/held.vvp" > "$build/run.log" 2>&1 || true
grep "^HELD DATA" "$build/run.log" || true

if grep -q "^HELD DATA PASS" "$build/run.log" && ! grep -q "^HELD DATA FAIL" "$build/run.log"; then
  exit 0
fi
if ! grep -q "^HELD DATA \(PASS\|FAIL\)" "$build/run.log"; then
  tail -n 5 "$build/run.log"
  echo "HELD DATA FAIL: the simulation ended without a result, see $build/run.log"
fi
exit 1
