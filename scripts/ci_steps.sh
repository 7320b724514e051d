#!/bin/bash
log_dir=$1
shift
timeout_s=${CI_STEP_TIMEOUT:-1800}
mkdir -p "$log_dir"

passed=0
failed=0
for target in "$@"; do
    log=$log_dir/$target.log
    echo "== $target"
    start=$(date +%s)
    timeout --kill-after=30 "$timeout_s" ${MAKE:-make} --no-print-directory "$target" > "$log" 2>&1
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

echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
[ $failed -eq 0 ]
