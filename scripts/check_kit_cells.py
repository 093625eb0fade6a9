#!/usr/bin/env python3
"""Fail if a netlist or GDS holds a cell that is neither a standard cell of the kit nor a memory of the kit memory list."""

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def listed_memories(path):
    with open(path) as listing:
        rows = [line.rstrip("\n").split("\t") for line in listing]
    if not rows or rows[0][0] != "name":
        sys.exit(f"error: {path} is not a memory list (no header)")
    return {row[0] for row in rows[1:] if row and row[0]}


def netlist_cells(path):
    cells = set()
    defined = set()
    with open(path, errors="replace") as netlist:
        for line in netlist:
            match = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\(", line)
            if line.lstrip().startswith("module"):
                defined.add(re.split(r"[\s(;#]", line.split()[1])[0])
            elif match and match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    if not cells:
        sys.exit(f"error: {path} instantiates no cell")
    return cells - defined


def gds_cells(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"error: {path} has no cell {top}")
    cells = set()
    for index in cell.called_cells():
        child = layout.cell(index)
        if child.name.startswith("VIA_") and child.child_cells() == 0:
            continue
        cells.add(child.name)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--memory-list", required=True, help="kit memory list (memories.tsv)")
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF, once for each")
    parser.add_argument("--top", default="fre", help="top cell of the GDS")
    parser.add_argument("files", nargs="+", help="netlists (.v) and layouts (.gds)")
    args = parser.parse_args()

    standard = lef_macros(args.lef)
    if not standard:
        sys.exit("error: the LEFs name no standard cell")
    memories = listed_memories(args.memory_list)

    failed = False
    for path in args.files:
        cells = gds_cells(path, args.top) if re.search(r"\.gds(\.gz)?$", path) else netlist_cells(path)
        unknown = sorted(cells - standard - memories)
        used = sorted(cells & memories)
        if unknown:
            shown = ", ".join(unknown[:8]) + (f" and {len(unknown) - 8} more" if len(unknown) > 8 else "")
            print(f"error: {path} holds {shown}, in neither the kit's cells nor its memory list", file=sys.stderr)
            failed = True
        else:
            print(f"{path}: {len(cells - memories)} kit cells, memories {', '.join(used) or 'none'}, all listed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
