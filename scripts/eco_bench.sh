#!/usr/bin/env bash
# Usage: scripts/eco_bench.sh [RTL_FOLDER], by default build/eco/rtl (make eco-rtl).
# Runs the base bench runs that the bench check's twelve leave out, listed
# under [[extra_bench]] in signoff/sgm_engine_eco.toml, on the ECO revision.
# ECO_BENCH_BUILD names the output folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${ECO_BENCH_BUILD:-$root/build/eco_bench}
rtl=$(cd "${1:-$root/build/eco/rtl}" && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "ECO BENCH FAIL: $*"
  exit 1
}

mapfile -t design < <(python3 -c '
import json, sys
root, rtl = sys.argv[1], sys.argv[2]
for name in json.load(open(root + "/design_eco.json"))["files"]:
    print(rtl + "/" + name.rsplit("/", 1)[1])
' "$root" "$rtl")
mapfile -t runs < <(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for bench in config.get("extra_bench", []):
    for plusargs in bench["plusargs"]:
        print(plusargs)
' "$root/signoff/sgm_engine_eco.toml")
[ ${#runs[@]} -gt 0 ] || fail "signoff/sgm_engine_eco.toml lists no extra bench run"
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# BUILD
rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --x-initial unique --x-assign unique -j 4 --Mdir "$build/obj" --top-module sgm_engine_tb -o bench \
     -I"$root/tests/tb" -I"$rtl" \
     "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
     "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
     "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$root/tests/scan/sg13g2_slgcp_1.sv" "${design[@]}" "$root/tests/tb/sgm_engine_tb.sv" \
     > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "Verilator could not build the bench, see $build/build.log"
fi

# RUNS
status=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  (cd "$root" && timeout 120 "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=7.5) > "$log" 2>&1 || true
  # Verilator's closing report lines begin with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "ECO BENCH PASS: $plusargs"
    continue
  fi
  tail -n 5 "$log"
  echo "ECO BENCH FAIL: $plusargs, see $log"
  status=1
done
exit $status
