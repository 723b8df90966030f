# STEP RUNNER
# step NAME NEEDED LIMIT COMMAND..: runs COMMAND under a time limit once the step NEEDED has passed,
# and leaves its verdict in $logs/NAME.status and its output in $logs/NAME.log.
step() {
    local name=$1 needed=$2 limit=$3
    shift 3
    local log=$logs/$name.log start=$SECONDS status=0
    if [ "$needed" != - ] && ! grep -q "^pass" "$logs/$needed.status" 2>/dev/null; then
        echo "fail 0 not run, because $needed did not pass" > "$logs/$name.status"
        echo "$runner: $name FAIL, not run because $needed did not pass"
        return 1
    fi
    timeout "$limit" "$@" > "$log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    if [ $status -eq 0 ]; then
        echo "pass $seconds" > "$logs/$name.status"
        echo "$runner: $name pass in $seconds s"
    else
        [ $status -eq 124 ] && echo "$runner: $name stopped after $limit s" >> "$log"
        echo "fail $seconds exit $status" > "$logs/$name.status"
        echo "$runner: $name FAIL (exit $status) in $seconds s, last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
        return 1
    fi
}

# A step without a verdict counts as failed.
summary() {
    local passed=0 failed=0 name verdict seconds rest
    for name in "$@"; do
        if [ ! -f "$logs/$name.status" ]; then
            echo "fail 0 no result" > "$logs/$name.status"
        fi
        read -r verdict seconds rest < "$logs/$name.status"
        printf "%-12s %-5s %5s s  %s\n" "$name" "$verdict" "$seconds" "$rest"
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
