#!/usr/bin/env bash
set -u

build=${DCE_FORMAL_BUILD:-/var/cache/dce-build/formal}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"
cd "$here"

# PATCHED RTL
# The ECO's task reads the RTL with eco/rtl.patch applied. Without DCE_ECO_RTL a fresh copy is patched here.
if [ -z "${DCE_ECO_RTL:-}" ]; then
    DCE_ECO_RTL=$build/eco-rtl
    rm -rf "$DCE_ECO_RTL"
    mkdir -p "$DCE_ECO_RTL"
    cp -r ../../rtl "$DCE_ECO_RTL"/
    if ! patch -d "$DCE_ECO_RTL" -p1 --forward --no-backup-if-mismatch < ../../eco/rtl.patch > "$build/eco-rtl.log" 2>&1; then
        cat "$build/eco-rtl.log"
        echo "formal: eco/rtl.patch does not apply to rtl/"
        exit 1
    fi
fi
if [ ! -f "$DCE_ECO_RTL/rtl/dce_reset_sync.sv" ]; then
    echo "formal: no patched RTL in $DCE_ECO_RTL"
    exit 1
fi
export DCE_ECO_RTL

# The APB write check of Release 1.3 reads the RTL with eco/apb_rtl.patch applied after eco/rtl.patch. Without
# DCE_ECO2_RTL a second fresh copy is patched here.
if [ -z "${DCE_ECO2_RTL:-}" ]; then
    DCE_ECO2_RTL=$build/eco2-rtl
    rm -rf "$DCE_ECO2_RTL"
    mkdir -p "$DCE_ECO2_RTL"
    cp -r ../../rtl "$DCE_ECO2_RTL"/
    : > "$build/eco2-rtl.log"
    for patch in rtl.patch apb_rtl.patch; do
        if ! patch -d "$DCE_ECO2_RTL" -p1 --forward --no-backup-if-mismatch < ../../eco/$patch >> "$build/eco2-rtl.log" 2>&1; then
            cat "$build/eco2-rtl.log"
            echo "formal: eco/$patch does not apply to rtl/"
            exit 1
        fi
    done
fi
if ! grep -q reset_ready_n "$DCE_ECO2_RTL/rtl/dce_apb_regs.sv" 2>/dev/null; then
    echo "formal: no RTL with eco/apb_rtl.patch in $DCE_ECO2_RTL"
    exit 1
fi
export DCE_ECO2_RTL

# The busy check of Release 1.5 reads the RTL with eco/busy_rtl.patch applied after the two above. Without
# DCE_ECO3_RTL a third fresh copy is patched here.
if [ -z "${DCE_ECO3_RTL:-}" ]; then
    DCE_ECO3_RTL=$build/eco3-rtl
    rm -rf "$DCE_ECO3_RTL"
    mkdir -p "$DCE_ECO3_RTL"
    cp -r ../../rtl "$DCE_ECO3_RTL"/
    : > "$build/eco3-rtl.log"
    for patch in rtl.patch apb_rtl.patch busy_rtl.patch; do
        if ! patch -d "$DCE_ECO3_RTL" -p1 --forward --no-backup-if-mismatch < ../../eco/$patch >> "$build/eco3-rtl.log" 2>&1; then
            cat "$build/eco3-rtl.log"
            echo "formal: eco/$patch does not apply to rtl/"
            exit 1
        fi
    done
fi
if ! grep -q "start_pending & enable;" "$DCE_ECO3_RTL/rtl/dce_apb_regs.sv" 2>/dev/null; then
    echo "formal: no RTL with eco/busy_rtl.patch in $DCE_ECO3_RTL"
    exit 1
fi
export DCE_ECO3_RTL

# The first form of Release 1.5's change, which let the count decay on the idle view at the reset (review case
# DR-47), is that copy with tests/cases/fault_busy_decay.patch applied.
DCE_DECAY_RTL=$build/decay-rtl
rm -rf "$DCE_DECAY_RTL"
mkdir -p "$DCE_DECAY_RTL"
cp -r "$DCE_ECO3_RTL/rtl" "$DCE_DECAY_RTL"/
if ! ../../scripts/apply_fault.sh ../cases/fault_busy_decay.patch "$DCE_DECAY_RTL" > "$build/decay-rtl.log" 2>&1; then
    cat "$build/decay-rtl.log"
    echo "formal: tests/cases/fault_busy_decay.patch does not apply"
    exit 1
fi
export DCE_DECAY_RTL

# The start hold of Release 1.6 reads the RTL with all four of its patches. Without DCE_COPIES_RTL a fourth fresh
# copy is patched here.
if [ -z "${DCE_COPIES_RTL:-}" ]; then
    DCE_COPIES_RTL=$build/copies-rtl
    rm -rf "$DCE_COPIES_RTL"
    mkdir -p "$DCE_COPIES_RTL"
    cp -r ../../rtl "$DCE_COPIES_RTL"/
    : > "$build/copies-rtl.log"
    for patch in rtl.patch apb_rtl.patch busy_rtl.patch copies_rtl.patch; do
        if ! patch -d "$DCE_COPIES_RTL" -p1 --forward --no-backup-if-mismatch < ../../eco/$patch >> "$build/copies-rtl.log" 2>&1; then
            cat "$build/copies-rtl.log"
            echo "formal: eco/$patch does not apply to rtl/"
            exit 1
        fi
    done
fi
if ! grep -q "start_allowed <= reset_early_n;" "$DCE_COPIES_RTL/rtl/dce_apb_regs.sv" 2>/dev/null; then
    echo "formal: no RTL with eco/copies_rtl.patch in $DCE_COPIES_RTL"
    exit 1
fi
export DCE_COPIES_RTL

# A hold without the synchronizer's third stage is that copy with tests/cases/hold_without_third_stage.patch.
DCE_THIRD_RTL=$build/third-rtl
rm -rf "$DCE_THIRD_RTL"
mkdir -p "$DCE_THIRD_RTL"
cp -r "$DCE_COPIES_RTL/rtl" "$DCE_THIRD_RTL"/
if ! ../../scripts/apply_fault.sh ../cases/hold_without_third_stage.patch "$DCE_THIRD_RTL" > "$build/third-rtl.log" 2>&1; then
    cat "$build/third-rtl.log"
    echo "formal: tests/cases/hold_without_third_stage.patch does not apply"
    exit 1
fi
export DCE_THIRD_RTL

# TASKS
# A proof must pass. A bad mutant and the known short-reset cases of the released RTL must fail with a trace.
tasks="inflight:pass inflight_bad:fail pending:pass pending_bad:fail pending_short:fail pending_short_eco:pass pending_short_released:fail"

# The APB write check must fail on the register file of Release 1.2 (review case DR-23) and hold on those of
# Releases 1.3 and 1.5. The busy refusal of the maps must fail on Release 1.4 (review case DR-33), hold on
# Release 1.5, and fail there with the core's report one edge late or free, and on the first form of the change.
apb_tasks="apb_write_released:fail apb_write_eco:pass apb_write_busy_eco:pass"
apb_tasks="$apb_tasks apb_refusal_released:fail apb_refusal_eco:pass apb_refusal_late_core:fail apb_refusal_free_core:fail"
apb_tasks="$apb_tasks apb_refusal_decay:fail"

# Release 1.6 keeps both write checks, and its start hold must be exact and fail without the third stage.
apb_tasks="$apb_tasks apb_write_copies:pass apb_refusal_copies:pass apb_hold_copies:pass apb_hold_third:fail"
total=$(echo $tasks $apb_tasks | wc -w)

failures=0
summary=""
for entry in $tasks $apb_tasks; do
    task=${entry%%:*}
    expected=${entry##*:}
    case $task in
        apb_*) file=apb_write.sby ;;
        *) file=mutants.sby ;;
    esac
    start=$(date +%s)
    sby -f $file -d "$build/$task" "$task" > "$build/$task.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))

    # sby gives 0 for a pass and 2 for a failed assertion, anything else is undecided.
    if [ $code -eq 0 ]; then
        result=pass
    elif [ $code -eq 2 ] && [ -f "$build/$task/engine_0/trace.vcd" ]; then
        result=fail
    else
        result="undecided (sby exit $code)"
    fi

    if [ "$result" = "$expected" ]; then
        verdict=ok
    else
        verdict=WRONG
        failures=$((failures + 1))
    fi
    line=$(printf "%-22s expected %-5s got %-26s %5d s  %s" "$task" "$expected" "$result" "$seconds" "$verdict")
    echo "$line"
    summary="$summary$line"$'\n'
done

# REPORT
printf "%s" "$summary" > "$build/summary.txt"
if [ $failures -ne 0 ]; then
    echo "formal: $failures of $total tasks did not end as expected, logs in $build"
    exit 1
fi
echo "formal: all $total tasks ended as expected, logs in $build"
