#!/usr/bin/env python3
"""Print the worst setup paths at SS and hold paths at FF of a sign-off run as an .rst table."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(.*?)(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([^\d\s-].*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+([^\d\s-].*)$")
CELL = re.compile(r"^(\S+)\s+\((\S+)\)")
CHECK_LINES = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
               "output external delay", "max_delay", "min_delay")


def rows(lines):
    """(delay, time, description) of each line of a path's table, in ns."""
    for line in lines:
        match = ROW.match(line)
        if match:
            yield float(match.group(2)), float(match.group(3)), re.sub(r"^[v^]\s+", "", match.group(4).strip())
            continue
        match = TOTAL.match(line)
        if match:
            yield 0.0, float(match.group(1)), match.group(2).strip()


def parse_path(text):
    header = dict(re.findall(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)", text, re.M))
    start, end = header["Startpoint"], header["Endpoint"]
    table = list(rows(text.splitlines()))
    arrival_index = next(index for index, row in enumerate(table) if row[2] == "data arrival time")
    launch, capture = table[:arrival_index], table[arrival_index + 1:]

    # launch clock: the clock pin of the start register, or the clock edge under an input's delay
    launch_index = next((index for index, row in enumerate(launch) if row[2].startswith(start + "/")), None)
    if launch_index is None:
        external = next(index for index, row in enumerate(launch) if row[2] == "input external delay")
        launch_clock = launch[external][1] - launch[external][0]
        data_start = launch[external][1]
        data_rows = launch[external:]
        start_label = f"{start} (input, {1000 * launch[external][0]:.0f} ps outside)"
    else:
        launch_clock = launch[launch_index][1]
        data_start = launch_clock
        data_rows = launch[launch_index:]
        start_label = start
    edge = launch[0][1] if launch and launch[0][2].startswith("clock ") else 0.0
    arrival = table[arrival_index][1]
    cells = [(row[0], CELL.match(row[2])) for row in data_rows[1:-1]]
    cells = [(delay, match.group(2)) for delay, match in cells if match]
    largest = max(cells, default=(0.0, "none"))

    # capture clock: the last clock line before the check's own terms
    capture_edge = capture[0][1] if capture and capture[0][2].startswith("clock ") else 0.0
    check_index = next((index for index, row in enumerate(capture) if row[2] in CHECK_LINES), len(capture))
    capture_clock = capture[check_index - 1][1] - capture_edge if check_index > 0 else 0.0
    terms = {row[2]: row[0] for row in capture[check_index:] if row[2] in CHECK_LINES}
    slack = next(row[1] for row in capture if row[2].startswith("slack"))
    end_pin = data_rows[-1][2].split()[0]
    return {
        "group": header.get("Path Group", ""),
        "start": start_label,
        "end": end_pin,
        "slack": slack,
        "launch": launch_clock - edge,
        "data": arrival - data_start,
        "cells": len(cells),
        "largest": largest,
        "capture": capture_clock,
        "terms": terms,
    }


def read_paths(report):
    text = report.read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [parse_path(block) for block in blocks if block.startswith("Startpoint: ")]


def cell(text):
    return "``" + text.replace("`", "") + "``" if text else ""


def ps(value):
    return f"{1000 * value:+.1f}" if value else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="the --out folder of the sign-off run")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    args = parser.parse_args()

    timing = Path(args.out) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"error: {timing} holds no timing reports of a sign-off run")

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - mode, check", "     - slack (ps)", "     - from", "     - to",
             "     - launch clock (ps)", "     - data path (ps): cells, largest", "     - capture clock (ps)",
             "     - uncertainty, CRPR, library (ps)"]
    for mode in modes:
        for check, corner, name in (("setup", args.setup_corner, "setup.rpt"), ("hold", args.hold_corner, "hold.rpt")):
            report = timing / mode / corner / name
            if not report.is_file():
                sys.exit(f"error: no report {report}")
            paths = sorted(read_paths(report), key=lambda path: path["slack"])[:args.count]
            for path in paths:
                terms = path["terms"]
                library = terms.get("library setup time", terms.get("library hold time",
                                    terms.get("output external delay", terms.get("max_delay", 0.0))))
                lines += [
                    f"   * - {mode}, {check} {corner}",
                    f"     - {1000 * path['slack']:.1f}",
                    f"     - {cell(path['start'])}",
                    f"     - {cell(path['end'])}",
                    f"     - {1000 * path['launch']:.1f}",
                    f"     - {1000 * path['data']:.1f}: {path['cells']}, {1000 * path['largest'][0]:.1f} in {path['largest'][1]}",
                    f"     - {1000 * path['capture']:.1f}",
                    f"     - {ps(terms.get('clock uncertainty', 0.0))}, {ps(terms.get('clock reconvergence pessimism', 0.0))},"
                    f" {ps(library)}",
                ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
