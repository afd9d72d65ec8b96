#!/usr/bin/env python3
"""Write or check a configuration's design description: the base one with the configuration's defines."""
import argparse
import json
import sys

DEFINES = {"taps2": ["DPD_TAPS=2"]}


def variant(base, config):
    design = json.loads(json.dumps(base))
    design["defines"] = DEFINES[config]
    design["bench"]["defines"] = DEFINES[config]
    return design


def check_runs(path, design, runs_path):
    try:
        with open(runs_path) as handle:
            runs = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"designs: FAIL {runs_path}: {error.strerror}")
    plusargs = design.get("bench", {}).get("plusargs")
    if plusargs != runs:
        sys.exit(f"designs: FAIL the bench runs of {path} are not those of {runs_path}: {plusargs} against {runs}")
    print(f"designs: ok {path} runs the {len(runs)} bench runs of {runs_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("config", choices=sorted(DEFINES))
    parser.add_argument("out")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--runs", help="run list that the bench's plusargs must equal, line for line")
    args = parser.parse_args()
    with open(args.base) as handle:
        base = json.load(handle)
    text = json.dumps(variant(base, args.config), indent=2) + "\n"
    if args.runs:
        check_runs(args.base, base, args.runs)
    if not args.check:
        with open(args.out, "w") as handle:
            handle.write(text)
        return
    try:
        with open(args.out) as handle:
            committed = handle.read()
    except OSError as error:
        sys.exit(f"designs: FAIL {args.out}: {error.strerror}")
    if committed != text:
        sys.exit(f"designs: FAIL {args.out} is not {args.base} with the {args.config} defines; make designs writes it")
    print(f"designs: ok {args.out} is {args.base} with the {args.config} defines")


if __name__ == "__main__":
    main()
