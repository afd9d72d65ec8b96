#!/usr/bin/env python3
"""Print the simulator's two-state scope options for the DAC lane flops of every partition instance."""
import re
import sys

LANE_FLOP = re.compile(r"\\?(u_link\.u_lane\.(?:rise|fall)_state\[\d+\]\S*)\s*\(")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: lane_scopes.py NETLIST INSTANCE_PATH...")
    with open(sys.argv[1]) as handle:
        flops = sorted(set(LANE_FLOP.findall(handle.read())))
    if len(flops) != 36:
        sys.exit(f"lane_scopes: FAIL {sys.argv[1]} has {len(flops)} lane flops, not 36")
    print(" ".join(f"--two-state-scope {path}.{flop}" for path in sys.argv[2:] for flop in flops))


if __name__ == "__main__":
    main()
