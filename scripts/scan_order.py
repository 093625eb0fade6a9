#!/usr/bin/env python3
"""Write the scan chain order of the hand-off: each flop's chain, position and polarity against scan_in."""

import argparse
import re
import sys
from collections import defaultdict

# scan flops with an inverted output only, so each one inverts what it passes on
INVERTING = re.compile(r"SDF[HL]x\d")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain listing of the stitch step (chain, instance)")
    parser.add_argument("--netlist", required=True, help="netlist that the chains are in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = defaultdict(list)
    with open(args.chains) as listing:
        for line in listing:
            if line.strip():
                chain, instance = line.rstrip("\n").split("\t")
                chains[int(chain)].append(instance.replace("\\", ""))
    if not chains:
        sys.exit(f"error: {args.chains} lists no chain")

    wanted = {name for members in chains.values() for name in members}
    cells = {}
    with open(args.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(2).lstrip("\\") in wanted:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"error: {len(missing)} chain flops are not in {args.netlist}, such as {missing[0]}")

    # a flop holds the bit from scan_in inverted once for each inverting flop ahead of it
    with open(args.out, "w") as out:
        out.write("chain\tposition\tinstance\tcell\tpolarity\n")
        for chain, members in sorted(chains.items()):
            inverted = 0
            for position, name in enumerate(members):
                out.write(f"{chain}\t{position}\t{name}\t{cells[name]}\t{'inverted' if inverted else 'true'}\n")
                inverted ^= bool(INVERTING.match(cells[name]))
            print(f"chain {chain}: {len(members)} flops, scan_out[{chain}] {'inverted' if inverted else 'true'}")


if __name__ == "__main__":
    main()
