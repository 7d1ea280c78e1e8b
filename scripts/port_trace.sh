#!/usr/bin/env bash
# Usage: scripts/port_trace.sh [--check | --freeze] [--rtl FOLDER] [--seed N] [--cycles N]
#   (no mode)  writes the port trace of the RTL to build/trace/port_trace.txt.gz
#   --freeze   also replaces tests/trace/frozen_trace.txt.gz with it
#   --check    rebuilds the trace with the frozen seed and cycle count and
#              compares it with the frozen one, cycle by cycle
#   --rtl      takes the files of design.json from FOLDER instead of rtl/
# TRACE_BUILD names the build folder and TRACE_THREADS the build threads.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TRACE_BUILD:-$root/build/trace}
threads=${TRACE_THREADS:-4}
frozen=$root/tests/trace/frozen_trace.txt.gz
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

mode=write
rtl=$root/rtl
seed=1
cycles=20000
while [ $# -gt 0 ]; do
  case $1 in
    --check) mode=check ;;
    --freeze) mode=freeze ;;
    --rtl) rtl=$(cd "$2" && pwd); shift ;;
    --seed) seed=$2; shift ;;
    --cycles) cycles=$2; shift ;;
    *) echo "port_trace: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

# The frozen trace names its own seed and length on its first line
if [ $mode = check ]; then
  if [ ! -f "$frozen" ]; then
    echo "TRACE FAIL: $frozen is missing"
    exit 1
  fi
  header=$(gzip -dc "$frozen" | sed -n 1p)
  seed=$(sed -n 's/.* from seed \([0-9]*\) over .*/\1/p' <<< "$header")
  cycles=$(sed -n 's/.* over \([0-9]*\) clk cycles$/\1/p' <<< "$header")
  if [ -z "$seed" ] || [ -z "$cycles" ]; then
    echo "TRACE FAIL: no seed and cycle count on the first line of $frozen"
    exit 1
  fi
fi

mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for file in "${design[@]}"; do
  case $file in
    rtl/*) sources+=("$rtl/${file#rtl/}") ;;
    *) sources+=("$root/$file") ;;
  esac
done

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

mkdir -p "$build"

# BUILD
# Variables without a reset start at zero, so that the trace never depends on
# a random start.
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
     -DFUNCTIONAL --x-assign 0 --x-initial 0 \
     --top-module sgm_engine_trace_tb --Mdir "$build/obj" -o trace_tb \
     "$root/tests/trace/sgm_engine_trace_tb.sv" "${sources[@]}" "${models[@]}" \
     > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -n 20 || true
  echo "TRACE FAIL: Verilator could not build the trace bench, see $build/build.log"
  exit 1
fi

# RUN
trace=$build/port_trace.txt
rm -f "$trace" "$trace.gz"
"$build/obj/trace_tb" +seed="$seed" +cycles="$cycles" +trace="$trace" > "$build/run.log" 2>&1 || true
grep -v "^strip \|^- " "$build/run.log" || true
if ! grep -q "^clk cycles $cycles," "$build/run.log" || [ ! -s "$trace" ]; then
  echo "TRACE FAIL: the trace bench did not run to its end, see $build/run.log"
  exit 1
fi
gzip -9n "$trace"

if [ $mode = write ]; then
  echo "trace written to $trace.gz"
  exit 0
fi
if [ $mode = freeze ]; then
  cp "$trace.gz" "$frozen"
  echo "trace frozen in $frozen"
  exit 0
fi

# COMPARE
# Field names come from the header lines, whose second word is the line kind
# (C for clk, R for reg_clk).
gzip -dc "$trace.gz" | awk -v frozen=<(gzip -dc "$frozen") '
  /^# [CR] / { for (i = 3; i <= NF; i++) names[$2, i - 1] = $i }
  /^C / { clk_cycle = $2 }
  {
    if ((getline expected < frozen) <= 0) {
      printf "TRACE FAIL: the new trace goes on after the frozen one ends, at line %d\n", NR
      failed = 1
      exit 1
    }
    if ($0 == expected)
      next
    failed = 1
    if (NR == 1) {
      printf "TRACE FAIL: the headers differ\n  new:    %s\n  frozen: %s\n", $0, expected
      exit 1
    }
    count = split(expected, reference, " ")
    for (i = 1; i <= NF || i <= count; i++)
      if ($i != reference[i])
        break
    if ($1 == "C")
      where = "clk cycle " $2
    else
      where = "reg_clk cycle " $2 " (after clk cycle " clk_cycle ")"
    printf "TRACE FAIL: first difference at %s, port %s: %s, frozen %s\n", where, names[$1, i], $i, reference[i]
    exit 1
  }
  END {
    if (failed)
      exit 1
    if ((getline expected < frozen) > 0) {
      printf "TRACE FAIL: the new trace ends after %d lines, before the frozen one\n", NR
      exit 1
    }
  }
'
echo "TRACE PASS: $cycles clk cycles from seed $seed match the frozen trace"
