#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

EXTRA_BITS = 64


def step(module, net, outputs):
    """The scan inputs reached from a net through buffers and inverters, with their inversion."""
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", net, inverted))
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", name, inverted))
            elif cell == "dpd_branch" and pin.startswith("scan_in["):
                found.append(("partition", (name, pin), inverted))
            elif re.match(r"(BUF|HB)", cell):
                waiting.append((pins["Y"], inverted))
            elif re.match(r"(CK)?INV", cell):
                waiting.append((pins["Y"], inverted ^ 1))
    return found


def trace(module, scan_in, partition_chains):
    """Flop count, inversion parity and edge order of one chain, and the port it ends on."""
    outputs = set(module.port_bits("scan_out"))
    net, flops, parity, edges = scan_in, 0, 0, []
    while True:
        found = step(module, net, outputs)
        if len(found) != 1:
            sys.exit(f"scan_chains {module.name}: FAIL chain from {scan_in} reaches {len(found)} scan inputs after {flops} flops: {found[:3]}")
        kind, target, inverted = found[0]
        parity ^= inverted
        if kind == "port":
            return flops, parity, edges, target
        if kind == "flop":
            cell, pins = module.instances[target]
            edges.append("fall" if cell.startswith("SDFL") else "rise")
            flops += 1
            parity ^= 1
            net = pins["QN"]
        else:
            name, pin = target
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            length, inner_parity, inner_edges = partition_chains[chain]
            flops += length
            parity ^= inner_parity
            edges += inner_edges
            net = module.instances[name][1][f"scan_out[{chain}]"]
        if flops > len(module.instances):
            sys.exit(f"scan_chains {module.name}: FAIL chain from {scan_in} loops")


def chains_of(module, partition_chains=None):
    chains = []
    for scan_in in module.port_bits("scan_in"):
        length, parity, edges, scan_out = trace(module, scan_in, partition_chains)
        if scan_out != scan_in.replace("scan_in", "scan_out"):
            sys.exit(f"scan_chains {module.name}: FAIL chain from {scan_in} ends on {scan_out}")
        if "rise" in edges and "fall" in edges[edges.index("rise"):]:
            sys.exit(f"scan_chains {module.name}: FAIL chain from {scan_in} has a falling-edge flop after a rising-edge one")
        chains.append((length, parity, edges))
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("bench")
parser.add_argument("--top", required=True, help="MODULE=PATH of the level")
parser.add_argument("--partition", help="MODULE=PATH of the partition, for the top")
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--high", nargs="*", default=[], help="inputs held high besides scan_en")
args = parser.parse_args()

partition_chains = None
flop_total = 0
if args.partition:
    name, path = args.partition.split("=", 1)
    partition = netlist.Module(path, name)
    partition_chains = [chain[:3] for chain in chains_of(partition)]
name, path = args.top.split("=", 1)
module = netlist.Module(path, name)
chains = chains_of(module, partition_chains)

# EVERY FLOP ON A CHAIN
# Spare flops (spare_*) stay off the chains, so that a metal-only change can take one; a chain
# that reaches one fails like any other miscount.
def scan_flops(netlist_module):
    names = [name for name, (cell, _) in netlist_module.instances.items() if cell.startswith("SDF")]
    return sum(1 for name in names if not name.startswith("spare_")), sum(1 for name in names if name.startswith("spare_"))


flops, spares = scan_flops(module)
if args.partition:
    partitions = sum(1 for cell, _ in module.instances.values() if cell == "dpd_branch")
    flops += partitions * scan_flops(partition)[0]
    spares += partitions * scan_flops(partition)[1]
chained = sum(length for length, _, _ in chains)
if chained != flops:
    sys.exit(f"scan_chains {name}: FAIL {chained} of {flops} scan flops on chains ({spares} spare flops kept off)")
for index, (length, parity, edges) in enumerate(chains):
    print(f"chain {index}: {length} flops, {edges.count('fall')} on the falling edge, {'inverting' if parity else 'not inverting'}")

# TESTBENCH
# Each cycle, scan_in is set after the falling edge and scan_out read just after it, so a bit
# set in cycle t leaves in cycle t + length whatever the chain's mix of edges.
count = len(chains)
cycles = max(length for length, _, _ in chains) + EXTRA_BITS
lines = ["`timescale 1ns/1ps", "module scan_tb;"]
for port, (direction, msb, lsb) in module.ports.items():
    width = f"[{msb}:{lsb}] " if msb is not None else ""
    lines.append(f"  {'logic' if direction == 'input' else 'wire'} {width}{port};")
lines.append(f"  {name} dut ({', '.join(f'.{port}({port})' for port in module.ports)});")
lines += [
    f"  localparam int CHAINS = {count};",
    f"  localparam int CYCLES = {cycles};",
    f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length, _, _ in chains)}}};",
    f"  localparam bit PARITY [CHAINS] = '{{{', '.join(str(parity) for _, parity, _ in chains)}}};",
    "  bit pattern [CHAINS][CYCLES];",
    "  logic seen [CHAINS][CYCLES];",
    "  int errors [CHAINS];",
    "",
    "  initial begin",
]
for port, (direction, msb, lsb) in module.ports.items():
    if direction == "input":
        value = "'1" if port in ["scan_en", "scan_mode"] + args.high else "'0"
        lines.append(f"    {port} = {value};")
lines += [
    "    foreach (pattern[chain, cycle]) pattern[chain][cycle] = $urandom_range(1);",
    "    fork",
    "      forever begin",
    f"        #5 {' '.join(f'{clock} = 1;' for clock in args.clocks)}",
    f"        #5 {' '.join(f'{clock} = 0;' for clock in args.clocks)}",
    "      end",
    "    join_none",
    "    #1;",
    "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];",
    "      #2;",
    "      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];",
    "      #8;",
    "    end",
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    "      errors[chain] = 0;",
    "      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++)",
    "        if (seen[chain][cycle] !== (pattern[chain][cycle - LENGTH[chain]] ^ PARITY[chain])) errors[chain]++;",
    "      $display(\"chain %0d: %0d flops, %0d of %0d bits wrong\", chain, LENGTH[chain], errors[chain], CYCLES - LENGTH[chain]);",
    "    end",
    "    if (errors.sum() != 0) begin",
    f"      $display(\"scan_chains {name}: FAIL %0d bits wrong on %0d chains\", errors.sum(), CHAINS);",
    "      $error(\"scan shift failed\");",
    "    end else begin",
    f"      $display(\"scan_chains {name}: PASS %0d chains, %0d flops, every pattern out after its chain's length\", CHAINS, {chained});",
    "    end",
    "    $finish;",
    "  end",
    "endmodule",
]
os.makedirs(os.path.dirname(args.bench), exist_ok=True)
with open(args.bench, "w") as out:
    out.write("\n".join(lines) + "\n")
