#!/usr/bin/env python3
"""Compares the special nets (the power grid) of two DEFs of the block, shape for shape.

A metal-only change routes signal wires on M1 to M7, where the grid also has rails and via stacks,
so no layer below M8 can be held whole. This check holds the grid itself: the SPECIALNETS section
of the changed layout must carry the same nets with the same wiring as the start, in any order.
"""

import argparse
import re
import sys
from pathlib import Path


def special_nets(path):
    text = Path(path).read_text()
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not match:
        sys.exit(f"special_nets: FAIL, {path} has no SPECIALNETS section")
    nets = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", match.group(2), re.M | re.S):
        # one statement a shape: a NEW starts the next; spacing is not content
        statements = [" ".join(part.split()) for part in re.split(r"\s+NEW\s+", entry.group(2))]
        nets[entry.group(1)] = sorted(statements)
    if len(nets) != int(match.group(1)):
        sys.exit(f"special_nets: FAIL, {path} declares {match.group(1)} special nets and holds {len(nets)}")
    return nets


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="the DEF that the change starts from")
    parser.add_argument("changed", help="the changed layout's DEF")
    arguments = parser.parse_args(argv)

    before = special_nets(arguments.start)
    after = special_nets(arguments.changed)
    failures = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            failures.append(f"{name} is missing")
        elif name not in before:
            failures.append(f"{name} is new")
        elif before[name] != after[name]:
            gone = len(set(before[name]) - set(after[name]))
            new = len(set(after[name]) - set(before[name]))
            failures.append(f"{name} differs: {gone} statements gone, {new} new")
    shapes = sum(len(statements) for statements in before.values())
    if failures:
        print(f"special_nets: FAIL, {'; '.join(failures)}")
        return 1
    print(f"special_nets: PASS, {len(before)} special nets with {shapes} wiring statements unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
