#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--netlist", nargs="+", required=True, help="MODULE=PATH")
parser.add_argument("--models", nargs="*", default=[])
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells behave alike, so their models are the
# RVT ones renamed, without the primitives, which the RVT files already define.
sources = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*_RVT_*.v")))
if not sources:
    sys.exit(f"sim_files: no cell models in {args.cells}")
files = list(sources)
for flavour in ("L", "SL"):
    target = os.path.join(args.out, f"cells_{flavour}.v")
    with open(target, "w") as out:
        for source in sources:
            text = open(source).read()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    files.append(target)

# NETLISTS
for item in args.netlist:
    module, path = item.split("=", 1)
    target = os.path.join(args.out, f"{module}.v")
    netlist.strip_physical(path, target)
    files.append(target)

files += args.models
with open(os.path.join(args.out, "netlist.f"), "w") as out:
    out.write("\n".join(os.path.abspath(name) for name in files) + "\n")
print(os.path.join(args.out, "netlist.f"))
