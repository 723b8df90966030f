#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=${1:-$root/build/flow/results/asap7/dce/base}
chains=${2:-$results/scan_chains.txt}
work=${3:-$root/build/dft/check}
floorplan_settings=${FLOORPLAN_DIR:-$root/build/flow/floorplan}/floorplan.mk
flow_settings=${DESIGN_CONFIG:-$root/flow/config.mk}
place_route=${PLACE_ROUTE_EXE:-laypnr}

command -v "$place_route" >/dev/null || { echo "check_floorplan: $place_route not found" >&2; exit 1; }
if [ ! -f "$results/2_floorplan.odb" ]; then
    echo "check_floorplan: no $results/2_floorplan.odb" >&2
    exit 1
fi
mkdir -p "$work"

# Latest layout after placement
placed=""
for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
        placed=$stage
        break
    fi
done

# DEF from each database, one session each
for stage in 2_floorplan $placed; do
    printf 'read_db %s\nwrite_def %s\n' "$results/$stage.odb" "$work/$stage.def" > "$work/write_$stage.tcl"
    rm -f "$work/$stage.def"
    timeout 600 "$place_route" -no_init -exit "$work/write_$stage.tcl" > "$work/write_$stage.log" 2>&1
    [ -s "$work/$stage.def" ] || { echo "check_floorplan: no DEF from $stage.odb" >&2; exit 1; }
done

arguments=(--floorplan "$work/2_floorplan.def" --settings "$flow_settings" --settings "$floorplan_settings")
if [ -n "$placed" ]; then
    arguments+=(--placed "$work/$placed.def")
    if [ -f "$chains" ]; then
        arguments+=(--chains "$chains")
    fi
fi
python3 "$root/scripts/check_floorplan.py" "${arguments[@]}"
