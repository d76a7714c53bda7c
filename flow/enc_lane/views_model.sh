#!/usr/bin/env bash
# Timing models of the lane, one per corner, from the netlists and parasitics of both levels.
# A model written over the tiles' own views would take on what those views leave out, the
# input slew at a tile pin and its earliest clock to output, so the top's model is written
# from the flat design. The three corners run side by side.
set -euo pipefail
views="${1:?views folder}"
tile_views="${2:?tile views folder}"
sdc="${3:?constraint file}"
logs="${4:?log folder}"
flow="$(cd "$(dirname "$0")" && pwd)"

for file in "$views/enc_lane.v" "$tile_views/enc_tile.v" "$sdc"; do
    [ -s "$file" ] || { echo "views_model: cannot read $file"; exit 1; }
done

pids=()
for corner in slow typical fast; do
    case $corner in
        slow) list=WC ;;
        typical) list=TC ;;
        fast) list=BC ;;
    esac
    liberty=$(make -s -f - print <<MAKE
PLATFORM_DIR = $FLOW_HOME/platforms/asap7
ASAP7_USE_VT = LVT RVT SLVT
include \$(PLATFORM_DIR)/config.mk
print:
	@echo \$(${list}_NLDM_LIB_FILES)
MAKE
)
    [ -n "$liberty" ] || { echo "views_model: no $list Liberty files"; exit 1; }
    for file in "$views/enc_lane_$corner.spef" "$tile_views/enc_tile_$corner.spef"; do
        [ -s "$file" ] || { echo "views_model: cannot read $file"; exit 1; }
    done
    MODEL_CORNER=$corner MODEL_LIBERTY="$liberty" MODEL_VIEWS="$views" MODEL_TILE_VIEWS="$tile_views" MODEL_SDC="$sdc" \
        sta -no_init -exit "$flow/views_model.tcl" > "$logs/7_model_$corner.log" 2>&1 &
    pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for corner in slow typical fast; do
    grep -q "^model written" "$logs/7_model_$corner.log" || status=1
    [ -s "$views/enc_lane_$corner.lib" ] || status=1
done
[ $status -eq 0 ] || { echo "views_model: a corner failed, see $logs/7_model_*.log"; exit 1; }
echo "views_model: models of slow, typical and fast written"
