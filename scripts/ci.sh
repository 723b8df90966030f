#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
make_command=${MAKE:-make}
equivalence_check=${EQUIVALENCE_CHECK:?set by checks.mk}
flow=$root/build/ci-flow
results=$flow/results/asap7/dce/base
logs=$root/build/ci-logs
steps=(sources function grade model formal place equivalence early floorplan xcheck scan_shift grade_place grade_early)

mkdir -p "$logs"
rm -f "$logs"/*.status "$logs"/*.log

source "$root/scripts/steps.sh"
runner=ci

# A sign-off run passes on exit 0 with its verdict line, which a crash would not print.
signoff_run() {
    local output status=0
    output=$(signoff run "$@" 2>&1) || status=$?
    printf '%s\n' "$output"
    [ $status -eq 0 ] && printf '%s\n' "$output" | tail -1 | grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN) "
}
export -f signoff_run

# PATCHED SOURCES
# Both parts read the copy of rtl/ and tb/ with every patch of eco/, which is made once before the steps start.
step sources - 600 "$make_command" --no-print-directory release16-sources

# FUNCTION AND MODEL
step function sources 5400 bash -c 'signoff_run "$@"' - signoff/dce.toml --only lock,design,bench,mutants,coverage \
    --out build/ci-signoff &
step grade sources 1800 bash -c 'signoff_run "$@"' - signoff/dce_1g2.toml --only lock,design,bench \
    --out build/ci-grade-signoff &
step model - 300 python3 model/test_model.py &
step formal - 2400 env DCE_FORMAL_BUILD="$root/build/ci-formal" tests/formal/run.sh &

# FLOW THROUGH PLACEMENT AND ITS CHECKS
(
    step place sources 3600 "$make_command" --no-print-directory part-place-ci PART_BUILD="$flow"
    step equivalence place 3600 env DESIGN_JSON="$root/build/release16/design.json" "$equivalence_check" \
        "$results/3_place.odb" "$flow/synth/stages" "$root/build/ci-equivalence" &
    step early place 1800 bash -c 'signoff_run "$@"' - signoff/dce.toml --early "$results/3_place.def" --out build/ci-early &
    step floorplan place 900 env FLOORPLAN_DIR="$flow/floorplan" tools/check_floorplan.sh "$results" \
        "$results/scan_chains.txt" "$root/build/ci-floorplan" &
    step xcheck place 1200 tools/xcheck.sh "$results/3_place.odb" "$root/build/ci-xcheck" &
    step scan_shift place 2400 tools/scan_shift.sh "$results/3_place.odb" "$results/scan_chains.txt" \
        "$root/build/ci-scan" &
    wait
) &

# The grade's flow through placement, with its constraints read before routing.
(
    step grade_place sources 3600 "$make_command" --no-print-directory grade-place-ci GRADE_BUILD="$root/build/ci-flow-grade"
    step grade_early grade_place 1800 bash -c 'signoff_run "$@"' - signoff/dce_1g2.toml --early \
        "$root/build/ci-flow-grade/results/asap7/dce/base/3_place.def" --out build/ci-grade-early
) &

wait

# SUMMARY
summary "${steps[@]}"
