#!/bin/bash
# fails on the router's warnings that a constraint matched nothing
set -u
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "check_pnr_log: $log is missing or empty" >&2
        status=1
        continue
    fi
    if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing|is empty|keeps nothing)" "$log"; then
        echo "check_pnr_log: $log has constraints that match nothing" >&2
        status=1
    fi
done
exit $status
