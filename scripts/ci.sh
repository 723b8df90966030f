#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
make_command=${MAKE:-make}
equivalence_check=${EQUIVALENCE_CHECK:?set by checks.mk}
flow=$root/build/ci-flow
results=$flow/results/asap7/dce/base
logs=$root/build/ci-logs
steps=(sources function eco eco2 grade eco3 grade_eco model formal place def equivalence early floorplan xcheck scan_shift grade_place grade_early)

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
# The release 1.3 copy serves the ECO's checks and the grade's, and the release 1.5 copy both ECOs of that release, so
# each is made once before they start side by side.
step sources - 600 "$make_command" --no-print-directory eco2-sources 1g2-sources eco3-sources 1g2-eco-sources

# FUNCTION AND MODEL
step function - 5400 bash -c 'signoff_run "$@"' - signoff/dce.toml --only lock,design,bench,mutants,coverage \
    --out build/ci-signoff &

# The ECOs' configurations read the patched copies that make builds.
step eco - 1800 bash -c '"$1" --no-print-directory eco-sources && signoff_run signoff/dce_eco.toml --only lock,design,bench \
    --out build/ci-eco-signoff' - "$make_command" &
step eco2 sources 1800 bash -c '"$1" --no-print-directory eco2-sources && signoff_run signoff/dce_eco2.toml --only lock,design,bench \
    --out build/ci-eco2-signoff' - "$make_command" &
step grade sources 1800 bash -c '"$1" --no-print-directory 1g2-sources && signoff_run signoff/dce_1g2.toml --only lock,design,bench \
    --out build/ci-1g2-signoff' - "$make_command" &
step eco3 sources 1800 bash -c 'signoff_run "$@"' - signoff/dce_eco3.toml --only lock,design,bench \
    --out build/ci-eco3-signoff &
step grade_eco sources 1800 bash -c 'signoff_run "$@"' - signoff/dce_1g2_eco.toml --only lock,design,bench \
    --out build/ci-1g2eco-signoff &
step model - 300 python3 model/test_model.py &
step formal - 2400 env DCE_FORMAL_BUILD="$root/build/ci-formal" tests/formal/run.sh &

# FLOW THROUGH PLACEMENT AND ITS CHECKS
(
    step place - 3600 "$make_command" --no-print-directory place-ci BUILD="$flow"
    step def place 900 "$make_command" --no-print-directory "$results/3_place.def" BUILD="$flow"
    step equivalence place 3600 "$equivalence_check" "$results/3_place.odb" "$flow/synth/stages" "$root/build/ci-equivalence" &
    step early def 1800 bash -c 'signoff_run "$@"' - signoff/dce.toml --early "$results/3_place.def" --out build/ci-early &
    step floorplan place 900 env FLOORPLAN_DIR="$flow/floorplan" tools/check_floorplan.sh "$results" \
        "$results/scan_chains.txt" "$root/build/ci-floorplan" &
    step xcheck place 1200 tools/xcheck.sh "$results/3_place.odb" "$root/build/ci-xcheck" &
    step scan_shift place 2400 tools/scan_shift.sh "$results/3_place.odb" "$results/scan_chains.txt" \
        "$root/build/ci-scan" &
    wait
) &

# The grade's flow through placement, with its constraints read before routing.
(
    step grade_place sources 3600 "$make_command" --no-print-directory 1g2-place-ci G12_BUILD="$root/build/ci-flow-1g2"
    step grade_early grade_place 1800 bash -c 'signoff_run "$@"' - signoff/dce_1g2.toml --early \
        "$root/build/ci-flow-1g2/results/asap7/dce/base/3_place.def" --out build/ci-1g2-early
) &

wait

# SUMMARY
summary "${steps[@]}"
