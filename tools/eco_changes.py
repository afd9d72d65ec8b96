#!/usr/bin/env python3
"""Registers whose next state an ECO changes: the release's synthesis against the patched one.

Usage: eco_changes.py WORK TOP RELEASE.v REVISION.v CLOCKS "EDITS" -- LIBS
eqcheck compares the two netlists register by register and lists every point that differs. The
list must name exactly EDITS, the registers that the level's ECO script edits; anything else, a
comparison that ends without a verdict, or a truncated list fails.
"""
import json
import os
import re
import shutil
import subprocess
import sys


def main():
    head, libs = sys.argv[1:sys.argv.index("--")], sys.argv[sys.argv.index("--") + 1:]
    work, top, release, revision, clocks, edits = head
    work = os.path.realpath(work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(release, os.path.join(inputs, "release.v"))
    shutil.copy(revision, os.path.join(inputs, "revision.v"))

    command = ["eqcheck", "in/release.v", "in/revision.v", "--top", top, "--paired",
               "--report", "report.json", "--log", "eqcheck.log", "--threads", "4", "--wall", "1200"]
    for lib in libs:
        command += ["--lib", os.path.realpath(lib)]
    for clock in clocks.split(","):
        command += ["--clock", clock]
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(work, "eqcheck.out"), "w").write(result.stdout)
    if result.returncode not in (0, 1):
        print(result.stdout)
        sys.exit(f"eco changes of {top}: the comparison ended with exit {result.returncode}, no verdict")

    report = json.load(open(os.path.join(work, "report.json")))
    comparison = report.get("comparison", {})
    if comparison.get("differences_truncated"):
        sys.exit(f"eco changes of {top}: the list of differences is truncated")
    points = sorted({difference["golden"] for difference in comparison.get("differences", [])})
    if len(points) != comparison.get("differences_found", -1):
        sys.exit(f"eco changes of {top}: {comparison.get('differences_found')} differences counted, {len(points)} listed")

    # A register's point is its instance, the flop's kind after a dollar sign, and the pin.
    changed = sorted(re.sub(r"\$[^:]*:data$", "", point) for point in points)
    with open(os.path.join(work, "changed.txt"), "w") as out:
        for point in points:
            out.write(point + "\n")
    print(f"eco changes of {top}: {report['verdict']}, {len(points)} points differ: {' '.join(points) or 'none'}")
    expected = sorted(edits.split())
    if changed != expected:
        sys.exit(f"eco changes of {top}: the ECO script edits {' '.join(expected)}, but the changed points are "
                 f"{' '.join(points) or 'none'}")
    print(f"eco changes of {top}: the changed registers are exactly those the ECO script edits")


if __name__ == "__main__":
    main()
