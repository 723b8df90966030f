#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=${RESULTS:-$root/build/flow/results/asap7/dce/base}
floorplan_dir=${FLOORPLAN_DIR:-$root/build/flow/floorplan}
logs=${CHECKS_LOGS:-$root/build/checks-logs}
sdc=${CHECKS_SDC:-$root/constraints/dce_func.sdc}
settings=${CHECKS_SETTINGS:-flow/config.mk}
steps=(latency stages routed floorplan scan_shift xcheck views)

# Work folders are build/checks-NAME, or CHECKS_WORK/NAME for another layout.
work=${CHECKS_WORK:+$CHECKS_WORK/}
work=${work:-$root/build/checks-}

mkdir -p "$logs"
rm -f "$logs"/*.status "$logs"/*.log

source "$root/scripts/steps.sh"
runner=checks

# ROUTED DESIGN
for input in 6_final.def 6_final.spef 6_final.odb scan_chains.txt; do
    [ -s "$results/$input" ] || echo "checks: missing $results/$input, so the steps that read it fail"
done

# CORE PERIOD
# The benches run at the period of the functional constraints.
period=$(awk '$1 == "create_clock" && $2 == "-name" && $3 == "clk" && $4 == "-period" { print $5 }' "$sdc")
[ -n "$period" ] || echo "checks: no clk period in $sdc, so the steps that run at it fail"

# Timing and the scan shift are the long steps, so they start first.
step stages - 2400 python3 scripts/check_stages.py --def "$results/6_final.def" --spef "$results/6_final.spef" \
    --sdc "$sdc" --work "${work}stages" &
step scan_shift - 2400 tools/scan_shift.sh "$results/6_final.odb" "$results/scan_chains.txt" "${work}scan" &
step latency - 1800 python3 scripts/check_latency.py --rtl "${RTL_DIR:-$root/rtl}" --period "$period" \
    ${CHECKS_LATENCIES:-} --work "${work}latency" &
step routed - 900 python3 scripts/check_routed.py --def "$results/6_final.def" --settings "$settings" \
    --settings "$floorplan_dir/floorplan.mk" &
step floorplan - 900 env FLOORPLAN_DIR="$floorplan_dir" DESIGN_CONFIG="$settings" tools/check_floorplan.sh "$results" \
    "$results/scan_chains.txt" "${work}floorplan" &
step xcheck - 1200 tools/xcheck.sh "$results/6_final.odb" "${work}xcheck" "$period" &
step views - 2400 python3 scripts/check_views.py --handoff "${HANDOFF:-$root/build/handoff}" \
    --signoff "${SIGNOFF_DIR:-$root/build/signoff/dce}" --floorplan "$floorplan_dir/floorplan.mk" \
    --settings "$settings" ${CHECKS_REFERENCE_LEF:+--reference-lef "$CHECKS_REFERENCE_LEF"} --work "${work}views" &
wait

# SUMMARY
for name in "${steps[@]}"; do
    grep -hE "^(PASS|FAIL|MISS) |^ +[a-z-]+ .* (pass|MISS|not judged)|^(combine|dispatch) latency|insertion delay|^SCAN PASS|^XCHECK PASS" \
        "$logs/$name.log" 2>/dev/null | sed "s/^/$name: /"
done
summary "${steps[@]}"
