#!/usr/bin/env bash
# Usage: eco/port_trace_pins_low.sh [port_trace.sh options, e.g. --check]
# Runs scripts/port_trace.sh on the ECO's RTL (make eco-rtl) with sum_credit[1]
# and sum_pause tied low at the engine's boundary. The trace bench and the
# frozen trace stay as they are, so the trace still records the bench's values
# on both pins.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
eco_build=${ECO_BUILD:-$root/build/eco}
folder=$eco_build/trace_rtl

if [ ! -f "$eco_build/rtl/sgm_engine.sv" ]; then
  echo "TRACE FAIL: $eco_build/rtl is missing, run make eco-rtl first"
  exit 1
fi

# The patched top is renamed and the tie-off wrapper takes its name
rm -rf "$folder"
cp -r "$eco_build/rtl" "$folder"
sed -i 's/^module sgm_engine #(/module sgm_engine_eco #(/' "$folder/sgm_engine.sv"
if ! grep -q '^module sgm_engine_eco #(' "$folder/sgm_engine.sv"; then
  echo "TRACE FAIL: no module sgm_engine in $eco_build/rtl/sgm_engine.sv"
  exit 1
fi
{ echo; cat "$root/eco/sgm_engine_pins_low.sv"; } >> "$folder/sgm_engine.sv"

export TRACE_BUILD=${TRACE_BUILD:-$eco_build/trace}
exec "$root/scripts/port_trace.sh" --rtl "$folder" "$@"
