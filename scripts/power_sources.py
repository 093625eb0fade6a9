#!/usr/bin/env python3
"""Write the supply feed points of the sign-off configuration from the bumps over the block."""

import argparse
import math
import re
import sys

BUMP_PITCH_UM = 20.0
PAD_UM = 16.0
POINT_STEP_UM = 3.0
LAYER = "M9"
MARKER = "# bumps over the block, written by scripts/power_sources.py from the final DEF"


def straps(def_file, layer):
    """Rectangles of each supply net on one layer, in um."""
    found = {"VDD": [], "VSS": []}
    units = 1000.0
    net = None
    inside = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                break
            elif inside and words[0] == "-":
                net = words[1] if words[1] in found else None
            elif inside and net and words[0] in ("+", "NEW") and layer in words:
                match = re.search(rf"\b{layer}\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if not match:
                    continue
                width = int(match.group(1)) / units
                x1, y1 = int(match.group(2)) / units, int(match.group(3)) / units
                x2 = x1 if match.group(4) == "*" else int(match.group(4)) / units
                y2 = y1 if match.group(5) == "*" else int(match.group(5)) / units
                half = width / 2
                found[net].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return found


def die_area(def_file):
    with open(def_file) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                units = 1000.0
                return [value / units for value in numbers[:4]]
    sys.exit(f"error: {def_file} has no DIEAREA")


def pair_columns(rectangles):
    """Bump columns midway between two neighbouring strap pairs, one column for every two pairs, so
    that each pad spans the four straps of its two pairs."""
    centres = sorted({round((x1 + x2) / 2, 3) for net in rectangles for x1, y1, x2, y2 in rectangles[net] if x2 - x1 < y2 - y1})
    if len(centres) % 4:
        sys.exit(f"error: {len(centres)} {LAYER} straps do not form whole groups of two pairs")
    return [(centres[index] + centres[index + 3]) / 2 for index in range(0, len(centres), 4)]


def sources(def_file, on_pairs=False):
    left, bottom, right, top = die_area(def_file)
    rectangles = straps(def_file, LAYER)
    for net, found in rectangles.items():
        if not found:
            sys.exit(f"error: {def_file} has no {LAYER} strap on {net}")
    half = PAD_UM / 2

    # a chequerboard of bumps spread evenly from edge to edge of the die, at most a pitch apart, so
    # that the outer pads lie over the macro columns at the long edges
    def spread(low, high):
        count = math.ceil((high - low - PAD_UM) / BUMP_PITCH_UM) + 1
        step = (high - low - PAD_UM) / (count - 1)
        return [low + half + step * index for index in range(count)]

    columns = pair_columns(rectangles) if on_pairs else spread(left, right)
    rows = spread(bottom, top)
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for column_index, x in enumerate(columns):
        for row_index, y in enumerate(rows):
            net = "VDD" if (column_index + row_index) % 2 == 0 else "VSS"
            under = []
            for x1, y1, x2, y2 in rectangles[net]:
                strap_x = (x1 + x2) / 2
                if x2 - x1 < y2 - y1 and x - half <= strap_x <= x + half:
                    for step in (-2, -1, 0, 1, 2):
                        point_y = y + step * POINT_STEP_UM
                        if y1 <= point_y <= y2:
                            under.append((round(strap_x, 3), round(point_y, 3)))
            if under:
                bumps[net] += 1
                points[net].extend(under)
    for net in points:
        if bumps[net] < 2:
            sys.exit(f"error: only {bumps[net]} {net} bumps land on {LAYER} straps")
    return points, bumps


def block_text(points, bumps, on_pairs=False):
    spacing = "with a column over every two strap pairs" if on_pairs else f"of at most {BUMP_PITCH_UM:g} um"
    lines = [MARKER, f"# ({bumps['VDD']} VDD and {bumps['VSS']} VSS bumps of {PAD_UM:g} um on a chequerboard {spacing})",
             "[power]", 'mode = "func"']
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in sorted(points[net], key=lambda point: (point[1], point[0])))
        lines.append(f"sources.{net} = [{entries}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration's points are stale")
    parser.add_argument("--on-pairs", action="store_true",
                        help="bump columns over every two strap pairs instead of spread from edge to edge")
    args = parser.parse_args()

    points, bumps = sources(args.def_file, args.on_pairs)
    block = block_text(points, bumps, args.on_pairs)
    with open(args.config) as text:
        config = text.read()
    pattern = re.compile(rf"^{re.escape(MARKER)}\n(?:.+\n)*", re.M)
    current = pattern.search(config)
    if args.check:
        if not current or current.group(0) != block:
            sys.exit(f"FAIL power sources: {args.config} does not hold the bumps of {args.def_file}; run {sys.argv[0]} without --check")
        print(f"power sources: {sum(len(value) for value in points.values())} points under "
              f"{bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, as in {args.config}")
        return
    if current:
        config = config[:current.start()] + block + config[current.end():]
    else:
        config = config.rstrip("\n") + "\n\n" + block
    with open(args.config, "w") as text:
        text.write(config)
    print(f"power sources: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps written to {args.config}")


if __name__ == "__main__":
    main()
