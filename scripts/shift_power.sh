#!/usr/bin/env bash
# Usage: scripts/shift_power.sh [DATABASE.odb [PARASITICS.spef]], by default
# the final database of the flow and the SPEF beside it. POWER_BUILD names the
# output folder, POWER_CYCLES the shift cycles recorded after the chains are
# full (400) and POWER_SCOPE the design's scope in the record.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${POWER_BUILD:-$root/build/shift_power}
results=$root/build/flow/sgm_engine/base
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp

fail() {
  echo "SHIFT POWER FAIL: $*"
  exit 1
}

database=${1:-$results/6_final.odb}
[ -f "$database" ] || fail "$database does not exist"
[[ $database == *.odb ]] || fail "$database is not a database"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
spef=${2:-${database%.odb}.spef}
[ -f "$spef" ] || fail "no parasitics at $spef"
mkdir -p "$build"
echo "shift power of $database"

# NETLIST
netlist=$build/sgm_engine_shift.v
SCAN_DATABASE=$database SCAN_NETLIST=$netlist \
  openroad -exit -no_splash -threads 2 "$root/scripts/scan_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $build/netlist.log"

# CELL MODELS
# The chains are traced through empty macro boxes, but the simulation uses
# the kit's behavioural SRAMs, since the macros stay enabled in shift mode
# and their read data reaches the capture logic.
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
clock_gate=$root/tests/scan/sg13g2_slgcp_1.sv
sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# CHAIN LENGTHS
python3 "$root/scripts/scan_chains.py" "$netlist" "$build/cells.v" "$build/macros.v" "$clock_gate" \
  > "$build/chains.txt" || fail "the chains could not be traced in $netlist"
plusargs=()
while read -r _ index _ length _ inverted _ status _; do
  [ "$status" = ok ] || fail "chain $index does not run from its scan_in to its scan_out, see $build/chains.txt"
  plusargs+=("+chain_length$index=$length" "+chain_inverted$index=$inverted")
done < "$build/chains.txt"
[ ${#plusargs[@]} -eq 16 ] || fail "expected 8 chains in $build/chains.txt"

# SIMULATION
rm -rf "$build/obj"
# The traced model takes most of the run time to compile, and runs only a
# few thousand cycles, so the C++ is built without optimization.
verilator --binary --timing --trace --trace-underscore -O1 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module sgm_engine_scan_tb -Mdir "$build/obj" -o sgm_engine_shift \
  "$root/tests/scan/sgm_engine_scan_tb.sv" "$netlist" "$build/cells.v" "$clock_gate" "${sram_models[@]}" \
  > "$build/compile.log" 2>&1 \
  || fail "Verilator could not build the netlist, see $build/compile.log"

activity=$build/shift.vcd
rm -f "$activity"
"$build/obj/sgm_engine_shift" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" \
  +activity="$activity" +activity_cycles="${POWER_CYCLES:-400}" > "$build/run.log" 2>&1 || true
grep -E "^ACTIVITY|^SCAN" "$build/run.log" || true
grep -q "^SCAN PASS" "$build/run.log" || fail "the chains did not shift, see $build/run.log"
[ -s "$activity" ] || fail "the simulation wrote no activity to $activity"

# POWER
# OpenSTA carries activity only along combinational arcs from data pins, so
# the read data behind the macros' clock arc would lose its recorded
# activity. The power run reads copies in which that arc is a combinational
# one from A_REN, which is used for nothing but the activity.
power_libs=("$stdcell_lib")
for lib in "${sram_libs[@]}"; do
  copy=$build/$(basename "$lib")
  sed '/bus(A_DOUT)/,/timing_type/ { s/"A_CLK"/"A_REN"/; s/rising_edge/combinational/ }' "$lib" > "$copy"
  power_libs+=("$copy")
done
POWER_LIBERTY="${power_libs[*]}" POWER_DATABASE=$database POWER_SPEF=$spef \
  POWER_SDC=$root/constraints/sgm_engine_shift.sdc POWER_ACTIVITY=$activity \
  POWER_SCOPE=${POWER_SCOPE:-sgm_engine_scan_tb/dut} POWER_UNANNOTATED=$build/unannotated.txt \
  openroad -exit -no_splash -threads 2 "$root/scripts/shift_power.tcl" > "$build/power.log" 2>&1 \
  || fail "openroad could not report the power, see $build/power.log"
grep "^PINS" "$build/power.log" || true

# VERDICT
# Only the antenna diodes are left out of the simulation, so a short count
# means that the record or its scope does not match the database.
read -r recorded clocked pins < <(awk '/^PINS/ { print $2, $4, $7 }' "$build/power.log")
[ -n "${pins:-}" ] || fail "no annotation count in $build/power.log"
if [ $(((recorded + clocked) * 100)) -lt $((pins * 99)) ]; then
  fail "the activity annotates $recorded of $pins pins, so the figure would rest on default activities"
fi
sed -n '/^Group/,/^Total/p' "$build/power.log"
awk -v recorded="$recorded" -v clocked="$clocked" -v pins="$pins" '
  $1 ~ /^(Clock|Sequential|Combinational|Macro|Total)$/ && NF >= 5 { power[$1] = $5 * 1000 }
  $1 == "Total" && NF >= 5 { internal = $2 * 1000; switching = $3 * 1000; leakage = $4 * 1000 }
  END {
    if (!("Total" in power) || power["Total"] <= 0) {
      exit 1
    }
    printf "SHIFT POWER: %.1f mW at typical (internal %.1f, switching %.1f, leakage %.2f mW; ", \
      power["Total"], internal, switching, leakage
    printf "clock tree %.1f, registers %.1f, logic %.1f, macros %.1f mW; ", \
      power["Clock"], power["Sequential"], power["Combinational"], power["Macro"]
    printf "%d of %d pins from the record, %d clock pins from the shift clocks)\n", recorded, pins, clocked
  }' "$build/power.log" || fail "no power figure in $build/power.log"
