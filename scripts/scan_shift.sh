#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [DATABASE.odb | NETLIST.v], by default the
# final database of the flow, else the placed one. SCAN_BUILD names the
# output folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCAN_BUILD:-$root/build/scan}
results=$root/build/flow/sgm_engine/base
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

if [ $# -gt 0 ]; then
  design=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
elif [ -f "$results/6_final.odb" ]; then
  design=$results/6_final.odb
else
  design=$results/3_place.odb
fi
[ -f "$design" ] || fail "$design does not exist"
mkdir -p "$build"
echo "scan shift on $design"

# NETLIST
case $design in
  *.odb)
    netlist=$build/sgm_engine_scan.v
    SCAN_DATABASE=$design SCAN_NETLIST=$netlist \
      openroad -exit -no_splash -threads 4 "$root/scripts/scan_netlist.tcl" > "$build/netlist.log" 2>&1 \
      || fail "openroad could not write the netlist, see $build/netlist.log"
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

# CELL MODELS
# Cells come from the typical Liberty, and the macros are empty boxes because
# their outputs reach only functional data pins, which shift mode ignores.
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
)
yosys -q -l "$build/models.log" -p "
  read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $stdcell_lib
  write_verilog -noattr $build/cells.v
  design -reset
  read_liberty -lib ${sram_libs[*]}
  write_verilog -noattr -blackboxes $build/macros.v" > /dev/null \
  || fail "yosys could not build the cell models, see $build/models.log"
models=("$build/cells.v" "$build/macros.v" "$root/tests/scan/sg13g2_slgcp_1.sv")

# CHAIN LENGTHS
python3 "$root/scripts/scan_chains.py" "$netlist" "${models[@]}" > "$build/chains.txt" \
  || fail "the chains could not be traced in $netlist"
cat "$build/chains.txt"
plusargs=()
traced=1
while read -r _ index _ length _ inverted _ status _; do
  plusargs+=("+chain_length$index=$length" "+chain_inverted$index=$inverted")
  [ "$status" = ok ] || traced=0
done < "$build/chains.txt"
[ ${#plusargs[@]} -eq 16 ] || fail "expected 8 chains in $build/chains.txt"

# SIMULATION
rm -rf "$build/obj"
verilator --binary --timing -O1 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module sgm_engine_scan_tb -Mdir "$build/obj" -o sgm_engine_scan \
  "$root/tests/scan/sgm_engine_scan_tb.sv" "$netlist" "${models[@]}" \
  > "$build/compile.log" 2>&1 \
  || fail "Verilator could not build the netlist, see $build/compile.log"

"$build/obj/sgm_engine_scan" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" \
  > "$build/run.log" 2>&1 || true
grep -E "^(PASS|FAIL) chain|^SCAN" "$build/run.log" || true

if [ $traced -eq 0 ]; then
  echo "SCAN FAIL: a chain does not run from its scan_in to its scan_out, see $build/chains.txt"
  exit 1
fi
if grep -q "^SCAN PASS" "$build/run.log" && ! grep -q "^SCAN FAIL\|^FAIL" "$build/run.log"; then
  exit 0
fi
if ! grep -q "^SCAN \(PASS\|FAIL\)" "$build/run.log"; then
  tail -n 5 "$build/run.log"
  echo "SCAN FAIL: the simulation ended without a result, see $build/run.log"
fi
exit 1
