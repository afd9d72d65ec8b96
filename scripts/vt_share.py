#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PCT = 25.0
PARTITIONS = 4
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def count_cells(netlist, macros):
    flavours = collections.Counter()
    blocks = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            flavour = CELL.search(cell)
            if flavour:
                if not PHYSICAL.match(cell):
                    flavours[flavour.group(1)] += 1
            elif cell in macros:
                blocks[cell] += 1
            else:
                sys.exit(f"vt_share: FAIL {netlist} holds {cell}, which is neither a cell of the kit nor a known macro")
    if not flavours:
        sys.exit(f"vt_share: FAIL no standard cell found in {netlist}")
    return flavours, blocks


def verdict(name, flavours):
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells
    result = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"vt_share {name}: {result} SLVT {share:.1f}% of {cells} cells (limit {LIMIT_PCT:.0f}%; "
          f"LVT {100.0 * flavours['L'] / cells:.1f}%, RVT {100.0 * flavours['R'] / cells:.1f}%)")
    return result == "PASS"


parser = argparse.ArgumentParser()
parser.add_argument("--branch", required=True)
parser.add_argument("--top")
parser.add_argument("--macros", nargs="*", default=[])
args = parser.parse_args()
macros = set(args.macros) | {"dpd_branch"}

branch, _ = count_cells(args.branch, macros)
passed = verdict("dpd_branch", branch)
if args.top:
    top, blocks = count_cells(args.top, macros)
    if blocks["dpd_branch"] != PARTITIONS:
        sys.exit(f"vt_share: FAIL the top holds {blocks['dpd_branch']} partitions, not {PARTITIONS}")
    passed &= verdict("dpd_top", top)
    block = top + collections.Counter({key: PARTITIONS * value for key, value in branch.items()})
    passed &= verdict("block", block)
sys.exit(0 if passed else 1)
