#!/usr/bin/env python3
"""Registers whose next state an ECO changes: the release's synthesis against the patched one.

Usage: eco_changes.py WORK TOP RELEASE.v REVISION.v CLOCKS "EDITS" -- LIBS
eqcheck compares the two netlists register by register and lists every point that differs. A
register that only the revision has is new: it is tied at zero, the value that the release reads
in its place, for the comparison, and the registers whose next state reads it count as changed.
The list must name exactly EDITS, the registers that the level's ECO script edits; anything else,
a comparison that ends without a verdict, or a truncated list fails.
"""
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import Module  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}


def registers(module):
    return {re.sub(r"\$.*", "", name): name for name, (cell, _) in module.instances.items() if FLOP.match(cell)}


def readers(module, nets):
    """Registers whose next state reads any of the nets, through logic alone."""
    found = set()
    seen = set(nets)
    queue = list(nets)
    while queue:
        net = queue.pop()
        for name, pin in module.loads.get(net, []):
            cell, connections = module.instances[name]
            if FLOP.match(cell):
                found.add(re.sub(r"\$.*", "", name))
                continue
            for output, target in connections.items():
                if output in OUTPUTS and target not in seen:
                    seen.add(target)
                    queue.append(target)
    return found


def tie_new_registers(source, target, names):
    """Writes the netlist without the named flops, their outputs held at a stored zero."""
    text = open(source).read()
    ties = []
    for name in names:
        escaped = re.escape("\\" + name)
        match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);\n", text, re.S | re.M)
        if not match:
            sys.exit(f"eco changes: no flop {name} in {source}")
        for pin, net in re.findall(r"\.(Q|QN)\((.*?)\)", match.group(1)):
            ties.append(f"  assign {net.strip()} = 1'b{1 if pin == 'QN' else 0};\n")
        text = text[:match.start()] + text[match.end():]
    end = text.rindex("endmodule")
    open(target, "w").write(text[:end] + "".join(ties) + text[end:])


def main():
    head, libs = sys.argv[1:sys.argv.index("--")], sys.argv[sys.argv.index("--") + 1:]
    work, top, release, revision, clocks, edits = head
    work = os.path.realpath(work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(release, os.path.join(inputs, "release.v"))
    released = Module(release, top)
    revised = Module(revision, top)
    new = sorted(set(registers(revised)) - set(registers(released)))
    if new:
        flops = [registers(revised)[name] for name in new]
        outputs = [net for flop in flops for pin, net in revised.instances[flop][1].items() if pin in ("Q", "QN")]
        reading = sorted(readers(revised, outputs) - set(new))
        tie_new_registers(revision, os.path.join(inputs, "revision.v"), flops)
        print(f"eco changes of {top}: new registers {' '.join(new)}, tied at zero; read by {' '.join(reading) or 'none'}")
    else:
        reading = []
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
    changed = sorted(set(re.sub(r"\$[^:]*:data$", "", point) for point in points) | set(new) | set(reading))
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
