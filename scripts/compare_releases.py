#!/usr/bin/env python3
"""Timing views of two layouts compared arc by arc, or by port group."""
import argparse
import sys
from pathlib import Path

from handoff_compare import latency

COLUMNS = ["port", "direction", "clock", "setup_ps", "hold_ps", "latest_ps", "earliest_ps", "through_sram"]
KINDS = {
    "input": [("setup_ps", "setup"), ("hold_ps", "hold")],
    "output": [("latest_ps", "delay, latest"), ("earliest_ps", "delay, earliest")],
}


def fail(message):
    sys.exit(f"compare_releases: FAIL, {message}")


def figure(text):
    if text == "-":
        return True
    try:
        float(text)
    except ValueError:
        return False
    return True


def arcs(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: not the header of a read-back table")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if (len(fields) != len(COLUMNS) or fields[1] not in KINDS or fields[0] in rows
                or fields[7] not in ("0", "1") or not all(figure(text) for text in fields[3:7])):
            fail(f"{path}:{line_number}: cannot parse {line!r}")
        rows[fields[0]] = dict(zip(COLUMNS, fields))
    if not rows:
        fail(f"{path} has no arcs")
    return rows


def number(text):
    return None if text in ("-", "") else float(text)


def figures(path):
    """Lines of a name and a number, as the read-back summary and the clock insertion files hold."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = {}
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2 or not figure(fields[1]) or fields[1] == "-":
            fail(f"{path}:{line_number}: cannot parse {line!r}")
        found[fields[0]] = float(fields[1])
    return found


def by_arc(args):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - corner", "     - arcs", "     - setup, largest change (ps)", "     - hold, largest change (ps)",
             "     - ports whose arcs changed by more than 0.5 ps"]
    failed = False
    for corner in args.corners:
        before = arcs(Path(args.before) / f"view_{corner}.tsv")
        after = arcs(Path(args.after) / f"view_{corner}.tsv")
        if set(before) != set(after):
            print(f"compare_releases: FAIL, {corner}: the views have different ports "
                  f"({len(set(before) ^ set(after))} differ)")
            failed = True
            continue
        worst = {"setup_ps": 0.0, "hold_ps": 0.0}
        moved = []
        for port, row in before.items():
            for column in worst:
                old, new = number(row[column]), number(after[port][column])
                if (old is None) != (new is None):
                    print(f"compare_releases: FAIL, {corner}: {port} has a {column} arc in one view only")
                    failed = True
                    continue
                if old is None:
                    continue
                change = new - old
                if abs(change) > abs(worst[column]):
                    worst[column] = change
                if abs(change) > 0.5 and port not in moved:
                    moved.append(port)
        lines += [f"   * - {corner}", f"     - {len(before)}", f"     - {worst['setup_ps']:+.1f}",
                  f"     - {worst['hold_ps']:+.1f}", f"     - {len(moved)}" + (f" ({', '.join(moved[:4])})" if moved else "")]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def group_of(port, prefixes):
    for prefix in prefixes:
        if port.startswith(prefix):
            return f"{prefix}*"
    return port


def names(ports, limit=12):
    shown = ", ".join(f"``{port}``" for port in ports[:limit])
    return shown + (f" and {len(ports) - limit} more" if len(ports) > limit else "")


def by_group(args):
    earlier, later = args.names
    folders = {earlier: Path(args.before), later: Path(args.after)}

    # every file of every corner on both sides, before anything is compared
    missing = []
    for side, folder in folders.items():
        for corner in args.corners:
            paths = [folder / f"view_{corner}.tsv", folder / f"flat_{corner}.txt", folder / f"flat_{corner}_latency.rpt",
                     folder / f"view_{corner}_latency.rpt", folder.parent / f"clock_insertion_{corner}.txt"]
            absent = [path for path in paths if not path.is_file()]
            if len(absent) == len(paths):
                missing.append(f"the {corner} corner is missing from {side}'s views ({folder})")
            else:
                missing += [f"{path} is missing" for path in absent]
    if missing:
        fail("; ".join(missing))

    lines = []
    one_side = []
    no_arc = set()
    for corner in args.corners:
        before = arcs(folders[earlier] / f"view_{corner}.tsv")
        after = arcs(folders[later] / f"view_{corner}.tsv")
        changes = {}
        alone = {}
        for port in sorted(set(before) | set(after)):
            group = group_of(port, args.groups)
            kinds = KINDS[(before.get(port) or after[port])["direction"]]
            if port in before and port in after and before[port]["direction"] != after[port]["direction"]:
                kinds = KINDS["input"] + KINDS["output"]
            arcs_found = False
            for column, kind in kinds:
                old = number(before[port][column]) if port in before else None
                new = number(after[port][column]) if port in after else None
                if old is None and new is None:
                    continue
                arcs_found = True
                if old is None or new is None:
                    side = earlier if new is None else later
                    alone.setdefault((group, kind, side), []).append(port)
                    continue
                changes.setdefault((group, kind), []).append(new - old)
            if not arcs_found:
                no_arc.add(port)

        order = [f"{prefix}*" for prefix in args.groups]
        order += sorted({key[0] for key in list(changes) + list(alone)} - set(order))
        lines += [f".. list-table:: {corner} corner, change of each arc from {earlier}'s views to {later}'s (ps)",
                  "   :header-rows: 1", "",
                  "   * - ports", "     - arc", "     - arcs", "     - min", "     - mean", "     - max",
                  "     - on one side only"]
        for group in order:
            for kind in [kind for direction in KINDS.values() for _, kind in direction]:
                values = changes.get((group, kind), [])
                sides = [f"{len(alone[(group, kind, side)])} {side}" for side in (earlier, later)
                         if (group, kind, side) in alone]
                if not values and not sides:
                    continue
                lines += [f"   * - ``{group}``", f"     - {kind}", f"     - {len(values)}"]
                if values:
                    lines += [f"     - {min(values):+.1f}", f"     - {sum(values) / len(values):+.1f}",
                              f"     - {max(values):+.1f}"]
                else:
                    lines += ["     - n/a"] * 3
                lines += [f"     - {', '.join(sides) or 'none'}"]
        lines.append("")
        for (group, kind, side), ports in sorted(alone.items()):
            one_side.append(f"{kind} of {names(ports)} only in {side}'s views at the {corner} corner")

    lines += [".. list-table:: Clock insertion and latency (ps)", "   :header-rows: 1", "",
              "   * - clock", "     - corner", "     - figure", f"     - {earlier}", f"     - {later}", "     - change"]
    for corner in args.corners:
        sides = {}
        for side, folder in folders.items():
            summary = figures(folder / f"flat_{corner}.txt")
            insertion = figures(folder.parent / f"clock_insertion_{corner}.txt")
            flat = latency(folder / f"flat_{corner}_latency.rpt")
            view = latency(folder / f"view_{corner}_latency.rpt")
            rows = {}
            for name, label in (("mean", "mean insertion, ideal edge"), ("sigma", "sigma of the insertion"),
                                ("min", "earliest register, ideal edge"), ("max", "latest register, ideal edge")):
                if f"clk_{name}_ps" in insertion:
                    rows[("clk", label)] = insertion[f"clk_{name}_ps"]
            for clock in sorted(set(flat) | set(view)):
                if f"{clock}_mean_arrival_ps" in summary:
                    rows[(clock, "mean arrival, flat")] = summary[f"{clock}_mean_arrival_ps"]
                if clock in flat:
                    rows[(clock, "earliest clock pin, flat")], rows[(clock, "latest clock pin, flat")] = flat[clock]
                if clock in view:
                    rows[(clock, "earliest in the view")], rows[(clock, "latest in the view")] = view[clock]
            sides[side] = rows
        keys = list(dict.fromkeys(list(sides[earlier]) + list(sides[later])))
        for key in sorted(keys, key=lambda key: key[0]):
            old, new = sides[earlier].get(key), sides[later].get(key)
            lines += [f"   * - ``{key[0]}``", f"     - {corner}", f"     - {key[1]}",
                      f"     - {'n/a' if old is None else f'{old:.1f}'}", f"     - {'n/a' if new is None else f'{new:.1f}'}",
                      f"     - {'n/a' if old is None or new is None else f'{new - old:+.1f}'}"]
            if old is None or new is None:
                one_side.append(f"``{key[0]}`` {key[1]} only in {earlier if new is None else later}'s views "
                                f"at the {corner} corner")
    lines.append("")
    if one_side:
        lines += ["On one side only: " + "; ".join(one_side) + ".", ""]
    if no_arc:
        lines += ["No arc on either side: " + names(sorted(no_arc), limit=len(no_arc)) + ".", ""]
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="read-back folder of the earlier layout")
    parser.add_argument("--after", required=True, help="read-back folder of the later layout")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--groups", nargs="+", metavar="PREFIX",
                        help="report the change of each arc kind by port group, with the clocks, and fail only on an "
                             "input that is missing or does not parse; a port outside every group is a group of its own")
    parser.add_argument("--names", nargs=2, default=["earlier", "later"], metavar=("BEFORE", "AFTER"),
                        help="names of the two layouts in the tables")
    args = parser.parse_args()
    return by_group(args) if args.groups else by_arc(args)


if __name__ == "__main__":
    sys.exit(main())
