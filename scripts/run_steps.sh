#!/bin/bash
# Runs each make target in turn, keeps going after a failure, and ends on a count.
set -u

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    printf '%-4s %-28s %5d s  %s\n' "$status" "$step" $(( $(date +%s) - start )) "$log_dir/$step.log"
    if [ "$status" = FAIL ]; then
        tail -n 15 "$log_dir/$step.log" | sed 's/^/     | /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
