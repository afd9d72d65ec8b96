#!/bin/bash
# Usage: monitor_bad.sh "SIMULATOR COMMAND" FILES.f ROOT OUT CASE.patch...
# Runs the four-state bench with its monitors on copies of the RTL that each carry one fault. A
# case is a patch of the RTL whose header names the bench run ("Run: ") and the violation that the
# AHB response monitor must report ("Expect: "). A case passes when the monitor reports that
# violation and closes with a count above zero; a patch that does not apply, a missing header line,
# a run that never reaches the monitor's closing line or a case that stays clean fails.
set -u

sim=$1
files=$2
root=$3
out=$4
shift 4

if [ $# -eq 0 ] || [ ! -e "$1" ]; then
    echo "FAIL monitor bad cases: no case given"
    exit 1
fi

status=0
for case in "$@"; do
    name=$(basename "$case" .patch)
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    run=$(sed -n 's/^Run: //p' "$case")
    expect=$(sed -n 's/^Expect: //p' "$case")
    if [ -z "$run" ] || [ -z "$expect" ]; then
        echo "FAIL $name: the case has no Run or Expect line"
        status=1
        continue
    fi
    cp -r "$root/rtl" "$dir/rtl"
    if ! patch -s -p1 -d "$dir" < "$case"; then
        echo "FAIL $name: the patch does not apply"
        status=1
        continue
    fi
    sed "s#^$root/rtl/#$dir/rtl/#" "$files" > "$dir/files.f"
    if ! grep -q "^$dir/rtl/" "$dir/files.f"; then
        echo "FAIL $name: the file list names no RTL under $root/rtl"
        status=1
        continue
    fi
    $sim -f "$dir/files.f" $run > "$dir/run.log" 2>&1
    closing=$(grep -E "^AHB response monitor: [0-9]+ cycles checked, [0-9]+ ERROR responses, [0-9]+ violations$" "$dir/run.log" | tail -1)
    bench=$(grep -xE "BENCH (PASS|FAIL)" "$dir/run.log" | tail -1)
    if [ -z "$closing" ]; then
        echo "FAIL $name: the run did not reach the monitor's closing line ($dir/run.log)"
        status=1
    elif echo "$closing" | grep -q ", 0 violations$"; then
        echo "FAIL $name: the monitor found no violation ($closing)"
        status=1
    elif ! grep -q "^MONITOR FAIL .*: AHB $expect" "$dir/run.log"; then
        echo "FAIL $name: the monitor did not report \"$expect\" ($closing)"
        status=1
    else
        echo "PASS $name: caught, \"$expect\" ($closing; bench verdict ${bench:-none})"
    fi
done
exit $status
