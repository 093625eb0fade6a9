#!/usr/bin/env python3
"""Write a DEF without the named components and their net connections, for a reference layout whose
withdrawn macros have no views in a later memory list."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="source", required=True, help="the reference DEF")
    parser.add_argument("--master", required=True, action="append", help="cell of the components to leave out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    removed = set()
    kept = []
    section = None
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            section = None
        if section == "COMPONENTS" and len(words) >= 3 and words[0] == "-" and words[2] in arguments.master:
            if not line.rstrip().endswith(";"):
                sys.exit(f"def_without: component {words[1]} spans lines, which this script does not take")
            removed.add(words[1])
            continue
        if section == "NETS" and removed:
            for name in removed:
                line = re.sub(r"\( " + re.escape(name) + r" \S+ \) ?", "", line)
        kept.append(line)
    if not removed:
        sys.exit(f"def_without: no component of {', '.join(arguments.master)} in {arguments.source}")

    text = "\n".join(kept)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not count:
        sys.exit(f"def_without: {arguments.source} has no COMPONENTS count")
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - len(removed)} ;", 1)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"def_without: {arguments.out} leaves out {', '.join(sorted(removed))}")


if __name__ == "__main__":
    main()
