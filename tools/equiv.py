#!/usr/bin/env python3
"""Equivalence of a placed netlist against the RTL: reference, job and run of the checker.

Usage: equiv.py LEVEL_DIR TOP NETLIST STAGES CLOCKS -- LIBS -- RTL_FILES
The checker refuses inputs in its working folder and paths through a symbolic link, so it runs in
the real path of LEVEL_DIR/equiv with its inputs one folder below. Only exit 0 passes.
"""
import os
import re
import shutil
import subprocess
import sys


def split_args(argv):
    head, rest = argv[:argv.index("--")], argv[argv.index("--") + 1:]
    libs, rtl = rest[:rest.index("--")], rest[rest.index("--") + 1:]
    return head, libs, rtl


def without_scan_outputs(source, target):
    """Copy of the netlist with the scan outputs taken off the module's ports."""
    text = open(source).read()
    header_end = text.index(";", text.index("module "))
    header = text[:header_end]
    header = re.sub(r",\s*scan_out\b", "", header)
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body = text[header_end:]
    body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;\s*$", "", body, flags=re.M)
    body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*,", "  output ", body, flags=re.M)
    # Each bit becomes an internal wire, so its drivers stay and read nothing outside.
    wire = "  wire [12:0] scan_out;\n" if "scan_out[12]" in text else "  wire [1:0] scan_out;\n"
    body = body.replace(";", ";\n" + wire, 1)
    open(target, "w").write(header + body)


def partition_scan_inputs_tied(text, boxes):
    """The RTL ties a partition's scan inputs low; the chains rewire them, so the copy ties them again."""
    for box in boxes:
        def tie(match):
            width = match.group(1).count(",") + 1
            return f".scan_in({width}'b0)"
        pattern = re.compile(r"(^\s*" + re.escape(box) + r"\s+\S+\s*\(.*?\);)", re.S | re.M)
        text = pattern.sub(lambda inst: re.sub(r"\.scan_in\(\{([^}]*)\}\)", tie, inst.group(1)), text)
    return text


def main():
    (level_dir, top, netlist, stages, clocks), libs, rtl = split_args(sys.argv[1:])
    libs = [os.path.realpath(lib) for lib in libs]
    work = os.path.realpath(os.path.join(level_dir, "equiv"))
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", top, "-o", reference, "--findings", reference + ".found",
               "--remove-port", "scan_out"]
    for box in os.environ.get("EQUIV_BLACKBOXES", "").split():
        command += ["--blackbox", box]
    for lib in libs:
        command += ["--lib", lib]
    for define in os.environ.get("EQUIV_DEFINES", "").split():
        command += ["-D", define]
    subprocess.run(command + [os.path.realpath(f) for f in rtl], check=True)

    without_scan_outputs(netlist, os.path.join(inputs, "netlist.v"))
    boxes = os.environ.get("EQUIV_BLACKBOXES", "").split()
    if boxes:
        copy = os.path.join(inputs, "netlist.v")
        text = partition_scan_inputs_tied(open(copy).read(), boxes)
        open(copy, "w").write(text)
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    found = open(reference + ".found").read()
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", found, re.M) else "free"
    clock_list = clocks.split(",")
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{c}'" for c in clock_list) + "]",
        "constants: {" + ", ".join(f"{port}: 0" for port in os.environ.get("EQUIV_HELD", "scan_en").split()) + "}",
        "hints: ['in/stages']",
        "threads: 8",
        "budget_wall_s: 1200",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    if len(clock_list) > 1:
        job.append("control_rule: off")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not proved'})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
