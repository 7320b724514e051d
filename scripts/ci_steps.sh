#!/bin/bash
# Runs make targets one after another, each with its own log, and prints
# PASS or FAIL with the time of each and a count of both at the end.
#   ci_steps.sh LOG_DIR STEP...
# With CI_BESIDE set to a list of targets, those run in a second lane beside
# the others, started once the first STEP has passed (the kit set-up that
# every later step reads). CI_BESIDE_THREADS and CI_MAIN_THREADS, where set,
# give each lane's make its THREADS. The second lane's lines are printed
# when it ends; a step that its lane never reached counts as failed.
log_dir=$1
shift
timeout_s=${CI_STEP_TIMEOUT:-1800}
mkdir -p "$log_dir"

# run_lane COUNT_FILE THREADS STEP...: prints the step lines, writes "N M"
# (passed, failed) into COUNT_FILE
run_lane() {
    local count_file=$1 threads=$2
    shift 2
    local passed=0 failed=0 target log start status seconds
    for target in "$@"; do
        log=$log_dir/$target.log
        echo "== $target"
        start=$(date +%s)
        timeout --kill-after=30 "$timeout_s" ${MAKE:-make} --no-print-directory "$target" \
            ${threads:+THREADS=$threads} > "$log" 2>&1
        status=$?
        seconds=$(( $(date +%s) - start ))
        if [ $status -eq 0 ]; then
            passed=$((passed + 1))
            echo "PASS $target (${seconds} s)"
        else
            failed=$((failed + 1))
            [ $status -eq 124 ] && echo "$target: timed out after $timeout_s s" >> "$log"
            tail -25 "$log" | sed 's/^/    /'
            echo "FAIL $target (${seconds} s, exit $status, log $log)"
        fi
    done
    echo "$passed $failed" > "$count_file"
}

beside=(${CI_BESIDE:-})
beside_out=$log_dir/beside.out
beside_count=$log_dir/beside.count
main_count=$log_dir/main.count
rm -f "$beside_out" "$beside_count" "$main_count"
passed=0
failed=0
beside_pid=
first=1
for target in "$@"; do
    run_lane "$main_count" "${CI_MAIN_THREADS:-}" "$target"
    set -- $(cat "$main_count")
    passed=$((passed + $1))
    failed=$((failed + $2))
    if [ $first -eq 1 ] && [ ${#beside[@]} -gt 0 ]; then
        first=0
        if [ "$2" -eq 0 ]; then
            echo "== second lane started: ${beside[*]}"
            run_lane "$beside_count" "${CI_BESIDE_THREADS:-}" "${beside[@]}" > "$beside_out" 2>&1 &
            beside_pid=$!
        else
            echo "== second lane not started, since $target failed: ${beside[*]}"
            failed=$((failed + ${#beside[@]}))
        fi
    fi
done

if [ -n "$beside_pid" ]; then
    wait "$beside_pid"
    echo "== second lane"
    cat "$beside_out" 2>/dev/null
    if [ -s "$beside_count" ] && grep -qE '^[0-9]+ [0-9]+$' "$beside_count"; then
        set -- $(cat "$beside_count")
        passed=$((passed + $1))
        failed=$((failed + $2))
    else
        echo "FAIL second lane ended without its count"
        failed=$((failed + ${#beside[@]}))
    fi
fi

echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
[ $failed -eq 0 ]
