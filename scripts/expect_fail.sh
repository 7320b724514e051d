#!/bin/bash
expected=$1
shift

output=$("$@" 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ]; then
    echo "expect_fail: FAIL '$*' passed on a bad input"
    exit 1
fi
if ! grep -qF -- "$expected" <<< "$output"; then
    echo "expect_fail: FAIL '$*' failed without printing '$expected'"
    exit 1
fi
echo "expect_fail: PASS '$*' failed as it should"
