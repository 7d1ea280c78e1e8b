#!/usr/bin/env bash
# Usage: scripts/case_bench.sh [RTL_FOLDER] [CASE...], by default rtl/ of this
# checkout and the case penalty_ceiling. The files of design.json under rtl/
# are taken from RTL_FOLDER instead. CASE_BUILD names the output folder,
# CASE_ROOT the folder that holds the cases (tests/cases) and CASE_SEED the
# seed of the input gaps and credit delays.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CASE_BUILD:-$root/build/case_bench}
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "CASE FAIL: no RTL folder ${1:-}"; exit 1; }
shift $(( $# > 0 ? 1 : 0 ))
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(penalty_ceiling)
fi
case_root=$(cd "${CASE_ROOT:-$root/tests/cases}" 2>/dev/null && pwd) || { echo "CASE FAIL: no case folder ${CASE_ROOT:-}"; exit 1; }

mapfile -t design < <(python3 -c '
import json, sys
root, rtl = sys.argv[1], sys.argv[2]
for name in json.load(open(root + "/design.json"))["files"]:
    print(rtl + name[3:] if name.startswith("rtl/") else root + "/" + name)
' "$root" "$rtl")

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

mkdir -p "$build"
build=$(cd "$build" && pwd)

# BUILD
# Same harmless Icarus "sorry" lines as in scripts/xcheck.sh
benign="ifnone with an edge-sensitive path|constant selects in always_"
if ! iverilog -g2012 -DFUNCTIONAL -s sgm_engine_case_tb -o "$build/case.vvp" \
     "$root/tests/case/sgm_engine_case_tb.sv" "${design[@]}" "${models[@]}" \
     > "$build/compile.log" 2>&1; then
  grep -Ev "$benign" "$build/compile.log" | head -n 20 || true
  echo "CASE FAIL: Icarus could not build the design from $rtl, see $build/compile.log"
  exit 1
fi
grep -Ev "$benign" "$build/compile.log" || true

# RUNS
# The simulation runs in the checkout, where the bench finds tests/cases.
seed=${CASE_SEED:-1}
failures=0
for name in "${cases[@]}"; do
  log=$build/$name.log
  if [ ! -d "$case_root/$name" ]; then
    echo "CASE FAIL $name: no case folder $case_root/$name"
    failures=$((failures + 1))
    continue
  fi

  start=$(date +%s%N)
  status=0
  (cd "$root" && vvp -n "$build/case.vvp" +case="$name" +cases="$case_root" +seed="$seed") \
    > "$log" 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  grep -E "^(case |CASE )" "$log" || true
  printf "%s: %d.%03d s wall time\n" "$name" $((milliseconds / 1000)) $((milliseconds % 1000))
  results=$(grep -cE "^CASE (PASS|FAIL)" "$log" || true)
  if [ "$status" -ne 0 ]; then
    tail -n 5 "$log"
    echo "CASE FAIL $name: the simulator ended with status $status, see $log"
    failures=$((failures + 1))
  elif [ "$results" -ne 1 ]; then
    tail -n 5 "$log"
    echo "CASE FAIL $name: the simulation printed $results result lines, see $log"
    failures=$((failures + 1))
  elif ! grep -qx "CASE PASS $name" "$log"; then
    failures=$((failures + 1))
  fi
done

if [ "$failures" -gt 0 ]; then
  echo "case bench: $failures of ${#cases[@]} cases failed on $rtl"
  exit 1
fi
echo "case bench: ${#cases[@]} cases passed on $rtl"
