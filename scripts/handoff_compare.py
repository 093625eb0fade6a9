#!/usr/bin/env python3
"""Compare the arcs of the block's timing views, read back in a wrapper, with the flat timing of the final layout."""

import argparse
import csv
import re
import sys
from collections import defaultdict

FIGURES = {
    "input": [("setup_ps", max), ("hold_ps", max)],
    "output": [("latest_ps", max), ("earliest_ps", min)],
}


def load(path):
    try:
        with open(path) as table:
            return {row["port"]: row for row in csv.DictReader(table, delimiter="\t")}
    except (OSError, KeyError) as error:
        sys.exit(f"error: cannot read {path}: {error}")


def summary(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            name, value = line.split()
            figures[name] = value
    return figures


def latency(path):
    """Earliest and latest clock arrival of each clock's rising edge, from report_clock_latency."""
    found = {}
    clock = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"Clock (\S+)", line)
            if heading:
                clock = heading.group(1)
                edge = None
            elif line.startswith("rise -> rise"):
                edge = "rise"
            elif line.startswith("fall -> fall"):
                edge = "fall"
            else:
                figures = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency", line)
                if figures and clock and edge == "rise":
                    found[clock] = (float(figures.group(1)), float(figures.group(2)))
    if not found:
        sys.exit(f"error: no clock latency in {path}")
    return found


def group_of(port, row, exempt):
    if port in exempt:
        return f"``{port}``"
    return f"``{port.split('_')[0]}_*`` on ``{row['clock']}``"


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the read-back tables")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--exempt", nargs="*", default=[], help="ports whose arcs are shown but not held to the tolerance")
    parser.add_argument("--estimate-corners", nargs="*", default=[], help="corners at which the SRAMs have no view of their own")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    args = parser.parse_args()

    errors = []
    rows = defaultdict(dict)
    clocks = []
    unconstrained = set()
    for corner in args.corners:
        flat = load(f"{args.dir}/flat_{corner}.tsv")
        view = load(f"{args.dir}/view_{corner}.tsv")
        if not flat or set(flat) != set(view):
            errors.append(f"{corner}: the ports differ, {sorted(set(flat) ^ set(view))[:5]}")
            continue
        for port, row in sorted(flat.items()):
            other = view[port]
            if row["clock"] != other["clock"]:
                errors.append(f"{corner}: {port} is timed to {row['clock']} flat and to {other['clock']} in the view")
            if all(row[name] == "-" and other[name] == "-" for name, _ in FIGURES[row["direction"]]):
                unconstrained.add(port)
                continue
            key = (row["direction"], group_of(port, row, args.exempt))
            entry = rows[key].setdefault(corner, {"flat": {}, "view": {}, "difference": 0.0, "sram": False, "ports": 0})
            entry["ports"] += 1
            entry["sram"] = entry["sram"] or row["through_sram"] == "1"
            for name, worst in FIGURES[row["direction"]]:
                mine, theirs = number(row[name]), number(other[name])
                if (mine is None) != (theirs is None):
                    errors.append(f"{corner}: {port} has {name} {row[name]} flat and {other[name]} in the view")
                    continue
                if mine is None:
                    continue
                for side, value in (("flat", mine), ("view", theirs)):
                    held = entry[side].get(name)
                    entry[side][name] = value if held is None else worst(held, value)
                difference = theirs - mine
                if abs(difference) > abs(entry["difference"]):
                    entry["difference"] = difference
                if port not in args.exempt and abs(difference) > args.tolerance:
                    errors.append(f"{corner}: {port} {name} is {theirs} ps in the view and {mine} ps flat")
        figures = summary(f"{args.dir}/flat_{corner}.txt")
        flat_latency = latency(f"{args.dir}/flat_{corner}_latency.rpt")
        view_latency = latency(f"{args.dir}/view_{corner}_latency.rpt")
        clocks.append((corner, figures, flat_latency, view_latency))

    def cell(entry, side, name, corner):
        value = entry[side].get(name)
        if value is None:
            return "n/a"
        mark = " (estimate)" if entry["sram"] and corner in args.estimate_corners else ""
        return f"{value:.1f}{mark}"

    lines = []
    for direction, title in (("input", ("setup", "hold")), ("output", ("latest", "earliest"))):
        names = [name for name, _ in FIGURES[direction]]
        lines += [".. list-table::", "   :header-rows: 1", "",
                  f"   * - {direction}s", "     - corner",
                  f"     - {title[0]}, flat", f"     - {title[0]}, view",
                  f"     - {title[1]}, flat", f"     - {title[1]}, view",
                  "     - largest difference"]
        for key in sorted(key for key in rows if key[0] == direction):
            for corner in args.corners:
                entry = rows[key].get(corner)
                if entry is None:
                    continue
                lines += [f"   * - {key[1]} ({entry['ports']})", f"     - {corner}"]
                lines += [f"     - {cell(entry, side, name, corner)}" for name in names for side in ("flat", "view")]
                lines += [f"     - {entry['difference']:+.1f}"]
        lines.append("")

    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - corner", "     - setup WNS, flat", "     - hold WNS, flat",
              "     - ``clk`` mean arrival", "     - ``clk`` registers, flat", "     - ``clk`` tree, view",
              "     - ``reg_clk`` mean arrival"]
    for corner, figures, flat_latency, view_latency in clocks:
        def slack(name):
            mark = " (estimate)" if figures.get(f"{name}_through_sram") == "1" and corner in args.estimate_corners else ""
            return f"{float(figures[name + '_ps']):+.1f}{mark}"
        lines += [f"   * - {corner}", f"     - {slack('setup_wns')}", f"     - {slack('hold_wns')}",
                  f"     - {float(figures['clk_mean_arrival_ps']):.1f}",
                  "     - {:.1f} to {:.1f}{}".format(*flat_latency["clk"], " (estimate)" if figures.get(
                      "clk_latest_through_sram") == "1" and corner in args.estimate_corners else ""),
                  "     - {:.1f} to {:.1f}{}".format(*view_latency["clk"], " (estimate)" if figures.get(
                      "clk_latest_through_sram") == "1" and corner in args.estimate_corners else ""),
                  f"     - {float(figures['reg_clk_mean_arrival_ps']):.1f}"]
    lines.append("")
    if unconstrained:
        lines += ["No arc on either side: " + ", ".join(f"``{port}``" for port in sorted(unconstrained)) + ".", ""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    for error in errors[:20]:
        print(f"error: {error}", file=sys.stderr)
    if errors:
        print(f"error: {len(errors)} differences between the views and flat timing", file=sys.stderr)
        sys.exit(1)
    print(f"{args.out}: views and flat timing agree within {args.tolerance} ps at {', '.join(args.corners)}"
          + (f" ({', '.join(args.exempt)} shown apart)" if args.exempt else ""))


if __name__ == "__main__":
    main()
