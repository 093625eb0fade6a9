#!/usr/bin/env python3
"""Takes the wiring of ECO 2's changed nets from the scratch routing into the edited DEF.

The scratch session holds every other net as special wiring, so its DEF is only a carrier: from it,
each changed net's entry of the NETS section replaces that net's entry in the edited DEF, and the
via definitions that the new wiring uses and the edited DEF lacks are added to its VIAS section.
Every other line of the edited DEF stays as it was. A changed net that is missing, unrouted or
connected to other pins in the scratch DEF stops the splice.
"""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    """Start and end offsets of a DEF section's body, and its entries by name."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not start:
        return None
    end = text.index(f"\nEND {name}", start.end())
    body = text[start.end():end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;\n)", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, end, body, entries, order


def pins(entry):
    first = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", first))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edit", required=True, help="the edited DEF, changed nets without wires")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    edit = Path(arguments.edit).read_text()
    routed = Path(arguments.routed).read_text()
    changed = [line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    if not changed:
        sys.exit("splice_def: no changed nets listed")

    edit_nets = section(edit, "NETS")
    routed_nets = section(routed, "NETS")
    if edit_nets is None or routed_nets is None:
        sys.exit("splice_def: a DEF without a NETS section")
    _, _, body, edit_entries, order = edit_nets
    routed_entries = routed_nets[3]

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    taken = {}
    for name in changed:
        key = name if name in edit_entries else escaped(name)
        if key not in edit_entries:
            sys.exit(f"splice_def: {name} is not in the edited DEF")
        if key not in routed_entries:
            sys.exit(f"splice_def: {name} is not among the scratch DEF's nets")
        entry = routed_entries[key]
        if "+ ROUTED" not in entry:
            sys.exit(f"splice_def: {name} has no wiring in the scratch DEF")
        if pins(entry) != pins(edit_entries[key]):
            sys.exit(f"splice_def: {name} has other pins in the scratch DEF")
        taken[key] = entry

    # the new wiring's vias: those of the scratch DEF that the edited DEF does not define
    used = set()
    for entry in taken.values():
        used.update(re.findall(r"\)\s+(\S+)", entry))
    vias_added = []
    edit_vias = section(edit, "VIAS")
    routed_vias = section(routed, "VIAS")
    if routed_vias is not None:
        known = edit_vias[3] if edit_vias else {}
        for name in routed_vias[4]:
            if name in used and name not in known:
                if edit_vias is None:
                    sys.exit(f"splice_def: the wiring uses via {name}, and the edited DEF has no VIAS section")
                vias_added.append(routed_vias[3][name])

    for key, entry in taken.items():
        body = body.replace(edit_entries[key], entry, 1)
    start, end = edit_nets[0], edit_nets[1]
    result = edit[:start.end()] + body + edit[end + 1:]
    if vias_added:
        vias = section(result, "VIAS")
        count = int(vias[0].group(1)) + len(vias_added)
        result = (result[:vias[0].start()] + f"VIAS {count} ;\n" + vias[2] + "".join(vias_added)
                  + result[vias[1] + 1:])
    Path(arguments.out).write_text(result)
    print(f"splice_def: {len(taken)} nets' wiring taken from {arguments.routed}, {len(vias_added)} via definitions added; "
          f"{len(order) - len(taken)} nets as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
