#!/usr/bin/env bash
# Usage: scripts/crossing_registers.sh [REGISTER_PORT_RTL]
# Fails when a register that carries data across the clock domains (the
# committed set, the stall-count clear flag and the stall-count snapshot) has
# an asynchronous reset, or when it cannot be found.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_file=${1:-$root/rtl/sgm_register_port.sv}
build=${CROSSING_BUILD:-$root/build/crossing_registers}
mkdir -p "$build"

# A reset of one domain in the cycle in which the other side copies the data
# would clear the bits at different times and tear the copied value.
registers="w:commit_data w:stall_clear_held w:stall_snapshot %u %u"
if ! yosys -q -l "$build/yosys.log" -p "
    read_slang $root/rtl/sgm_synchronizer.sv $source_file --top sgm_register_port
    proc
    opt_clean
    select -assert-count 3 $registers
    select -assert-none $registers %ci1:+[Q] t:\$adff t:\$adffe t:\$dffsr t:\$dffsre t:\$aldff t:\$aldffe %u %u %u %u %u %i
    select -assert-min 3 $registers %ci1:+[Q] t:\$dff t:\$dffe %u %i
  " > /dev/null 2>&1; then
  grep -E "ERROR|Assertion" "$build/yosys.log" | head -n 5 || tail -n 5 "$build/yosys.log"
  echo "CROSSING REGISTERS FAIL: see $build/yosys.log"
  exit 1
fi
echo "CROSSING REGISTERS PASS: the committed set, the stall-count clear flag and the snapshot have no reset"
