#!/bin/bash
set -u

log=$1
shift
name=$(basename "$log" .log)
mkdir -p "$(dirname "$log")"

timeout "${OWN_TIMEOUT:-1800}" "$@" > "$log" 2>&1
status=$?
verdicts=$(grep -E '^[a-z_]+( [^:]*)?: (PASS|FAIL)' "$log")
[ -n "$verdicts" ] && echo "$verdicts"

if [ $status -eq 124 ]; then
    echo "$name: FAIL timed out after ${OWN_TIMEOUT:-1800} s ($log)"
    exit 1
fi
# A warning that names a line of a parasitics file means a net or pin of it is missing.
if grep -qE "${OWN_FAIL_PATTERN:-\.spef line [0-9]+}" "$log"; then
    grep -m 3 -E "${OWN_FAIL_PATTERN:-\.spef line [0-9]+}" "$log" | sed 's/^/    | /'
    echo "$name: FAIL parasitics do not match the netlist ($log)"
    exit 1
fi
if [ $status -ne 0 ]; then
    [ -z "$verdicts" ] && tail -n 8 "$log" | sed 's/^/    | /'
    echo "$name: FAIL exit status $status ($log)"
    exit 1
fi
# A check passes only with at least one PASS line and no FAIL line.
if ! grep -qE '^[a-z_]+( [^:]*)?: PASS' "$log" || grep -qE '^[a-z_]+( [^:]*)?: FAIL' "$log"; then
    echo "$name: FAIL no passing verdict in $log"
    exit 1
fi
