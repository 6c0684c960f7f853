#!/usr/bin/env bash
# Runs each make target in turn, keeps going after a failure, and ends with a count.
set -u
passed=0
failed=0
missed=()
mkdir -p build/ci
for step in "$@"; do
    echo "=== $step"
    start=$SECONDS
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $step passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$step")
        echo "--- $step FAILED in $((SECONDS - start)) s; last lines of build/ci/$step.log:"
        tail -n 40 "build/ci/$step.log"
    fi
    grep -E "^(SIGNOFF|LOCK) " "build/ci/$step.log" | tail -n 1
done
[ ${#missed[@]} -gt 0 ] && echo "failed steps: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
