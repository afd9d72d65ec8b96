#!/usr/bin/env python3
import argparse
import re
import sys


def spef(args):
    """Scales the resistance and capacitance of one net."""
    text = open(args.source).read()
    index = re.search(rf"^(\*\d+) {re.escape(args.net)}$", text, re.M)
    name = index.group(1) if index else args.net
    start = text.find(f"*D_NET {name} ")
    if start < 0:
        sys.exit(f"damage: no net {args.net} in {args.source}")
    end = text.find("*END", start)
    block = text[start:end]
    lines = []
    section = ""
    for line in block.split("\n"):
        if line.startswith("*"):
            section = line.split()[0]
        fields = line.split()
        if section in ("*CAP", "*RES") and fields and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            line = " ".join(fields)
        lines.append(line)
    open(args.target, "w").write(text[:start] + "\n".join(lines) + text[end:])


def pin(args):
    """Connects one pin of one instance to a new value. A pin that the netlist leaves out, as it
    does an unconnected output, is added with --add."""
    text = open(args.source).read()
    head = re.search(rf"^ *\S+ \\?{re.escape(args.instance)} +\(", text, re.M)
    if not head:
        sys.exit(f"damage: no instance {args.instance} in {args.source}")
    end = text.find(");", head.end())
    connection = f".{args.pin}({args.value})"
    body, count = re.subn(rf"\.{args.pin}\([^()]*\)", lambda _: connection, text[head.end():end], count=1)
    if not count and args.add:
        body = body.rstrip()
        body = f"{body}{',' if body else ''}\n    {connection}"
    elif not count:
        sys.exit(f"damage: {args.instance} has no pin {args.pin}")
    open(args.target, "w").write(text[:head.end()] + body + text[end:])


def move(args):
    """Moves one component of a DEF by a distance in database units."""
    text = open(args.source).read()
    pattern = rf"(- {re.escape(args.instance)} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))"
    text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + args.dx} {int(m.group(3)) + args.dy}{m.group(4)}", text, count=1)
    if not count:
        sys.exit(f"damage: no component {args.instance} in {args.source}")
    open(args.target, "w").write(text)


def swap_pins(args):
    """Swaps the places of two pins of a DEF, which changes the order along their edge."""
    text = open(args.source).read()
    places = []
    for name in (args.first, args.second):
        match = re.search(rf"- {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))", text, re.S)
        if not match:
            sys.exit(f"damage: no pin {name} in {args.source}")
        places.append(match)
    first, second = places
    spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))])
    for start, end, value in reversed(spans):
        text = text[:start] + value + text[end:]
    open(args.target, "w").write(text)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
command = commands.add_parser("spef")
command.add_argument("net")
command.add_argument("factor", type=float)
command.set_defaults(run=spef)
command = commands.add_parser("pin")
command.add_argument("instance")
command.add_argument("pin")
command.add_argument("value")
command.add_argument("--add", action="store_true")
command.set_defaults(run=pin)
command = commands.add_parser("move")
command.add_argument("instance")
command.add_argument("dx", type=int)
command.add_argument("dy", type=int)
command.set_defaults(run=move)
command = commands.add_parser("swap-pins")
command.add_argument("first")
command.add_argument("second")
command.set_defaults(run=swap_pins)
for command in commands.choices.values():
    command.add_argument("source")
    command.add_argument("target")
args = parser.parse_args()
args.run(args)
