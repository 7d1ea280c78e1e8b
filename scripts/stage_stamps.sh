#!/usr/bin/env bash
# Usage: scripts/stage_stamps.sh check|record BUILD VARIANT
#   check   before the flow: a stage whose inputs have the content recorded
#           for its results is marked up to date, and the first stage whose
#           inputs changed is removed with every later one, so that the flow
#           redoes them whatever the files' dates
#   record  after the flow: records the input content of each finished stage
# The flow itself decides by file dates and does not see its hook scripts,
# and a fresh checkout gives every file a new date.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=$1
build=$2
variant=$3
stamps=$build/stamps/$variant
folders=("$build/sgm_engine/$variant" "$build/logs/$variant" "$build/reports/$variant" "$build/objects/$variant")

# Inputs of each stage, on top of those of the stages before it
inputs_1="rtl/*.sv flow/config.mk flow/synth_keep.tcl constraints/sgm_engine_flow.sdc"
inputs_2="flow/floorplan.tcl flow/pins.tcl flow/channels.tcl flow/pdn.tcl flow/tracks.tcl"
inputs_3="flow/channels_fixed.tcl flow/global_place_pre.tcl flow/global_place_post.tcl
          flow/fences_lift.tcl flow/fences_restore.tcl flow/scan_stitch.tcl flow/fences.tcl
          flow/place_repair.tcl flow/channel_split.tcl flow/grid_check.tcl flow/fastroute.tcl"
inputs_4="flow/cts_repair.tcl flow/parasitics.tcl"
inputs_5="flow/route_repair.tcl flow/route_fences.tcl"
inputs_6=""
finished=(1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)

digest=""
for stage in 1 2 3 4 5 6; do
  list=inputs_$stage
  files=""
  if [ -n "${!list}" ]; then
    files=$(cd "$root" && ls -1 ${!list} | sort)
  fi
  for file in ${!list}; do
    if ! ls "$root"/$file > /dev/null 2>&1; then
      echo "stage_stamps: input $file of stage $stage is missing" >&2
      exit 1
    fi
  done
  digest=$( { echo "$digest"; for file in $files; do echo "$file"; cat "$root/$file"; done; } | sha256sum | cut -d' ' -f1)
  result=${folders[0]}/${finished[$((stage - 1))]}

  if [ "$mode" = record ]; then
    if [ -f "$result" ]; then
      mkdir -p "$stamps"
      echo "$digest" > "$stamps/$stage"
    fi
    continue
  fi

  # The flow compares the steps of a stage with each other too, so the files
  # are touched one by one in step order, results last.
  if [ -f "$result" ] && [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$digest" ]; then
    for folder in "${folders[@]:1}" "${folders[0]}"; do
      if [ -d "$folder" ]; then
        find "$folder" -maxdepth 1 -name "${stage}_*" | sort | while read -r file; do
          touch "$file"
        done
      fi
    done
    continue
  fi

  # This stage and every later one are redone
  removed=0
  for later in $(seq "$stage" 6); do
    for folder in "${folders[@]}"; do
      if [ -d "$folder" ] && [ -n "$(find "$folder" -maxdepth 1 -name "${later}_*" -print -quit)" ]; then
        find "$folder" -maxdepth 1 -name "${later}_*" -exec rm -rf {} +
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
