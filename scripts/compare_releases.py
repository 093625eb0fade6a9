#!/usr/bin/env python3
"""Timing views of two layouts compared arc by arc."""
import argparse
import csv
import sys
from pathlib import Path


def arcs(path):
    with open(path) as table:
        return {row["port"]: row for row in csv.DictReader(table, delimiter="\t")}


def number(text):
    return None if text in ("-", "") else float(text)



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="read-back folder of the earlier layout")
    parser.add_argument("--after", required=True, help="read-back folder of the later layout")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText table")
    args = parser.parse_args()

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


if __name__ == "__main__":
    sys.exit(main())
