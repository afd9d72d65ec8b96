#!/usr/bin/env python3
import argparse
import re
import sys


def truncate(args):
    """Keeps the first part of a file, as an interrupted copy would."""
    with open(args.source, "rb") as handle:
        data = handle.read()
    with open(args.target, "wb") as handle:
        handle.write(data[:int(len(data) * args.fraction)])


def lef_end(args):
    """Drops the END line of the first pin of a LEF macro."""
    text = open(args.source).read()
    pin = re.search(r"^\s*PIN (\S+)\s*$", text, re.M)
    if not pin:
        sys.exit(f"damage: no pin in {args.source}")
    text, count = re.subn(rf"^\s*END {re.escape(pin.group(1))}\s*\n", "", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"damage: no END {pin.group(1)} in {args.source}")
    open(args.target, "w").write(text)


def liberty_colon(args):
    """Takes the colon out of the first simple attribute past the middle of a Liberty file."""
    lines = open(args.source).read().split("\n")
    for index in range(len(lines) // 2, len(lines)):
        if re.match(r"^\s*\w+\s*:\s*[^;]+;\s*$", lines[index]):
            lines[index] = lines[index].replace(":", " ", 1)
            break
    else:
        sys.exit(f"damage: no simple attribute in the second half of {args.source}")
    open(args.target, "w").write("\n".join(lines))


def replace(args):
    """Replaces the first occurrence of a string."""
    text = open(args.source).read()
    if args.old not in text:
        sys.exit(f"damage: no {args.old} in {args.source}")
    open(args.target, "w").write(text.replace(args.old, args.new, 1))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
command = commands.add_parser("truncate")
command.add_argument("fraction", type=float)
command.set_defaults(run=truncate)
command = commands.add_parser("lef-end")
command.set_defaults(run=lef_end)
command = commands.add_parser("liberty-colon")
command.set_defaults(run=liberty_colon)
command = commands.add_parser("replace")
command.add_argument("old")
command.add_argument("new")
command.set_defaults(run=replace)
for command in commands.choices.values():
    command.add_argument("source")
    command.add_argument("target")
args = parser.parse_args()
args.run(args)
