#!/usr/bin/env python3
"""List the memories of the installed ASAP7 kit and write the flow's memory list."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# withdrawn in the current SRAM release
WITHDRAWN = {"fakeram7_256x256"}


def lef_blocks(lef_dir):
    blocks = {}
    for path in sorted(lef_dir.glob("*.lef")):
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
                if not size:
                    raise SystemExit(f"error: {path}: macro {name} has no SIZE")
                blocks[name] = (path, float(size.group(1)), float(size.group(2)))
    return blocks


def liberty_cells(lib_dir):
    cells = {}
    for path in sorted(lib_dir.glob("*.lib")):
        with path.open(errors="replace") as handle:
            head = handle.read(200000)
        for name in re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", head, re.M):
            cells.setdefault(name, path)
    return cells


def verilog_modules(model_dir):
    modules = {}
    for path in sorted(list(model_dir.glob("*.v")) + list(model_dir.glob("*.sv"))):
        text = path.read_text(errors="replace")
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            modules.setdefault(name, path)
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--require", action="append", default=[], metavar="MACRO",
                        help="a memory that the design instantiates")
    parser.add_argument("--withdraw", action="append", default=[], metavar="PATTERN",
                        help="shapes that a later memory release withdraws as well, as shell patterns")
    parser.add_argument("--out", required=True, help="folder for memories.tsv and memories.mk")
    args = parser.parse_args()

    def withdrawn(name):
        return name in WITHDRAWN or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.withdraw)

    platform = Path(args.platform)
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    model_dir = platform / "verilog"
    for folder in (lef_dir, lib_dir, model_dir):
        if not folder.is_dir():
            sys.exit(f"error: {folder} is missing")

    blocks = lef_blocks(lef_dir)
    cells = liberty_cells(lib_dir)
    modules = verilog_modules(model_dir)
    if not blocks:
        sys.exit(f"error: no memory LEF under {lef_dir}")

    errors = []
    listed = []
    print(f"{'memory':22} {'um':>16} {'lef':4} {'lib':4} {'model':5} status")
    for name in sorted(blocks):
        lef, width, height = blocks[name]
        lib = cells.get(name)
        model = modules.get(name)
        if withdrawn(name):
            status = "withdrawn, left out"
        elif lib is None:
            status = "no Liberty"
            errors.append(f"{name} has a LEF but no Liberty view")
        else:
            status = "listed"
            listed.append((name, lef, lib, model))
        print(f"{name:22} {width:7.2f}x{height:<8.2f} {'yes':4} {'yes' if lib else 'no':4} "
              f"{'yes' if model else 'no':5} {status}")

    for name in args.require:
        if withdrawn(name):
            errors.append(f"{name} is required but withdrawn")
        elif name not in {entry[0] for entry in listed}:
            errors.append(f"{name} is required but not installed with LEF and Liberty")
    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = "name\tlef\tlib\tmodel\n" + "".join(f"{name}\t{lef}\t{lib}\t{model or ''}\n" for name, lef, lib, model in listed)
    include = ("KIT_MEMORY_LEFS := " + " ".join(str(entry[1]) for entry in listed) + "\n"
               + "KIT_MEMORY_LIBS := " + " ".join(str(entry[2]) for entry in listed) + "\n")

    # written aside and renamed, because two make runs side by side (CI) rewrite the list while the
    # other's stages read it
    for name, text in (("memories.tsv", table), ("memories.mk", include)):
        scratch = out / f".{name}.{os.getpid()}"
        scratch.write_text(text)
        os.replace(scratch, out / name)
    print(f"{len(listed)} memories listed in {out / 'memories.tsv'}")


if __name__ == "__main__":
    main()
