#!/usr/bin/env python3
"""Fail if a withdrawn SRAM macro reaches a netlist or GDS, or if more than ten SRAM macros are used."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

WITHDRAWN = {"fakeram7_256x256"}
MAX_MACROS = 10
MEMORY = re.compile(r"^fake(ram|regfile)\w*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def netlist_macros(path):
    """Instances of memory cells, and memory modules that the file defines."""
    instances = Counter()
    defined = set()
    with open(path, errors="replace") as netlist:
        for line in netlist:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "module":
                defined.add(re.split(r"[\s(;#]", words[1])[0])
            elif words[0] not in KEYWORDS and MEMORY.match(words[0]):
                instances[words[0]] += 1
    return instances, defined


def gds_macros(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    names = {layout.cell(index).name for index in range(layout.cells())}
    instances = Counter()

    def count(cell, multiplier):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            copies = multiplier * (instance.na * instance.nb if instance.is_regular_array() else 1)
            if MEMORY.match(child.name):
                instances[child.name] += copies
            else:
                count(child, copies)

    for top in layout.top_cells():
        count(top, 1)
    return instances, {name for name in names if MEMORY.match(name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--withdraw", action="append", default=[], metavar="PATTERN",
                        help="shapes that a later memory release withdraws as well, as shell patterns")
    parser.add_argument("files", nargs="+", help="netlists (.v) or layouts (.gds, .gds.gz, .oas)")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        if re.search(r"\.(gds|gds\.gz|oas)$", path):
            instances, defined = gds_macros(path)
        else:
            instances, defined = netlist_macros(path)
        total = sum(instances.values())
        listing = ", ".join(f"{count} {name}" for name, count in sorted(instances.items())) or "none"
        print(f"{path}: {total} SRAM macros ({listing})")
        withdrawn = sorted(name for name in set(instances) | defined
                           if name in WITHDRAWN or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.withdraw))
        if withdrawn:
            print(f"error: {path} holds the withdrawn macro {', '.join(withdrawn)}", file=sys.stderr)
            failed = True
        if total > MAX_MACROS:
            print(f"error: {path} holds {total} SRAM macros, over the limit of {MAX_MACROS}", file=sys.stderr)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
