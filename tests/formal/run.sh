#!/usr/bin/env bash
set -u

build=${DCE_FORMAL_BUILD:-/var/cache/dce-build/formal}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"
cd "$here"

# TASKS
# A proof must pass. A bad mutant and the known short-reset case must fail with a trace.
tasks="inflight:pass inflight_bad:fail pending:pass pending_bad:fail pending_short:fail"

failures=0
summary=""
for entry in $tasks; do
    task=${entry%%:*}
    expected=${entry##*:}
    start=$(date +%s)
    sby -f mutants.sby -d "$build/$task" "$task" > "$build/$task.log" 2>&1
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
    line=$(printf "%-14s expected %-5s got %-26s %5d s  %s" "$task" "$expected" "$result" "$seconds" "$verdict")
    echo "$line"
    summary="$summary$line"$'\n'
done

# REPORT
printf "%s" "$summary" > "$build/summary.txt"
if [ $failures -ne 0 ]; then
    echo "formal: $failures of 5 tasks did not end as expected, logs in $build"
    exit 1
fi
echo "formal: all 5 tasks ended as expected, logs in $build"
