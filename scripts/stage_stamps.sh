#!/usr/bin/env bash
# Usage: scripts/stage_stamps.sh check|record BUILD VARIANT [LAST]
#   check   before the flow: a stage whose inputs have the content recorded
#           for its results is marked up to date, and the first stage whose
#           inputs changed is removed with every later one, so that the flow
#           redoes them whatever the files' dates; stages after LAST (the
#           stage that the make target ends with) may lack their inputs
#   record  after the flow: records the input content of each finished stage
# The flow itself decides by file dates and does not see its hook scripts,
# and a fresh checkout gives every file a new date.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=$1
build=$2
variant=$3
last=${4:-7}
stamps=$build/stamps/$variant
folders=("$build/sgm_engine/$variant" "$build/logs/$variant" "$build/reports/$variant" "$build/objects/$variant")

# Inputs of each stage, on top of those of the stages before it
inputs_1="rtl/*.sv flow/config.mk flow/synth_keep.tcl constraints/sgm_engine_flow.sdc"
inputs_2="flow/floorplan.tcl flow/pins.tcl flow/channels.tcl flow/pdn.tcl flow/tracks.tcl"
inputs_3="flow/channels_fixed.tcl flow/global_place_pre.tcl flow/global_place_post.tcl
          flow/fences_lift.tcl flow/fences_restore.tcl flow/scan_stitch.tcl flow/fences.tcl
          flow/place_repair.tcl flow/channel_split.tcl flow/grid_check.tcl flow/fastroute.tcl"
inputs_4="flow/cts_prepare.tcl flow/gate_clones.tcl flow/cts_repair.tcl flow/parasitics.tcl"
inputs_5="flow/route_repair.tcl flow/route_fences.tcl flow/antenna_margin.tcl"
inputs_6="flow/route_eco.tcl flow/clock_fanout.tcl"
inputs_7=""

# Files of each stage in the results, logs, reports and objects folders.
# Stage 5 is the global and detailed route, stage 6 the timing ECO on the
# routed database with the filler cells, stage 7 the final report and GDS.
patterns_1="1_*"
patterns_2="2_*"
patterns_3="3_*"
patterns_4="4_*"
patterns_5="5_1_* 5_2_*"
patterns_6="5_3_* 5_route.*"
patterns_7="6_*"  # the GDS is merged from the final database, so it goes last
finished=(1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_2_route.odb 5_route.odb 6_final.odb)

stage_files() {
  local folder=$1 stage=$2 list pattern
  list=patterns_$stage
  for pattern in ${!list}; do
    find "$folder" -maxdepth 1 -name "$pattern"
  done | sort | awk '/\.gds$/ { merged = merged $0 "\n"; next } { print } END { printf "%s", merged }'
}

digest=""
for stage in 1 2 3 4 5 6 7; do
  list=inputs_$stage
  missing=0
  for file in ${!list}; do
    if ! ls "$root"/$file > /dev/null 2>&1; then
      if [ "$mode" = check ] && [ "$stage" -le "$last" ]; then
        echo "stage_stamps: input $file of stage $stage is missing" >&2
        exit 1
      fi
      missing=1
    fi
  done
  files=""
  if [ -n "${!list}" ] && [ $missing = 0 ]; then
    files=$(cd "$root" && ls -1 ${!list} | sort)
  fi
  digest=$( { echo "$digest"; echo "missing $missing"; for file in $files; do echo "$file"; cat "$root/$file"; done; } | sha256sum | cut -d' ' -f1)
  result=${folders[0]}/${finished[$((stage - 1))]}

  if [ "$mode" = record ]; then
    if [ -f "$result" ] && [ $missing = 0 ]; then
      mkdir -p "$stamps"
      echo "$digest" > "$stamps/$stage"
    fi
    continue
  fi

  # The flow compares the steps of a stage with each other too, so the files
  # are touched one by one in step order, results last.
  if [ -f "$result" ] && [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$digest" ]; then
    # The clock period that synthesis reads is made from the SDC, and a
    # fresh checkout dates the SDC after it, so it is touched first.
    if [ "$stage" = 1 ] && [ -f "${folders[0]}/clock_period.txt" ]; then
      touch "${folders[0]}/clock_period.txt"
    fi
    # The final report's target is its log, made from the filled database,
    # so the fill step's results go ahead of the logs.
    if [ "$stage" = 7 ]; then
      find "${folders[0]}" -maxdepth 1 -name "6_1_fill.*" | sort | while read -r file; do
        touch "$file"
      done
    fi
    for folder in "${folders[@]:1}" "${folders[0]}"; do
      if [ -d "$folder" ]; then
        stage_files "$folder" "$stage" | while read -r file; do
          if [ "$stage" != 7 ] || [ "$folder" != "${folders[0]}" ] || [[ $(basename "$file") != 6_1_fill.* ]]; then
            touch "$file"
          fi
        done
      fi
    done
    continue
  fi

  # This stage and every later one are redone
  removed=0
  for later in $(seq "$stage" 7); do
    for folder in "${folders[@]}"; do
      if [ -d "$folder" ] && [ -n "$(stage_files "$folder" "$later")" ]; then
        stage_files "$folder" "$later" | while read -r file; do
          rm -rf "$file"
        done
        removed=1
      fi
    done
    rm -f "$stamps/$later"
  done
  if [ $removed = 1 ]; then
    echo "stage_stamps: inputs of stage $stage changed, so it and every later stage are redone"
  fi
  break
done
