#!/usr/bin/env python3
"""Hold a placed or final DEF to the spare plan of the flow's settings."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Checker, box, overlap, read_def, read_lef_sizes, read_settings

SPARE = re.compile(r"spare_(\d+)_")
SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cells' and macros' sizes")
    parser.add_argument("--table", help="write the spare cells (name, type, place, state) to this file")
    parser.add_argument("--states", help="a metal change's table of spares (name ... state), whose used spares "
                        "must be those that the layout uses")
    arguments = parser.parse_args(argv)

    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_path)
    sizes = read_lef_sizes(arguments.lef)
    dbu = design["dbu"]
    check = Checker()

    def um(value):
        return value / dbu

    mix = Counter()
    kinds = settings["spare_cells"]
    for index in range(0, len(kinds), 2):
        mix[kinds[index]] += int(kinds[index + 1])
    tie_low, tie_high = settings["spare_tie_low_cell"], settings["spare_tie_high_cell"]
    tie_low_count = int(settings["spare_tie_low_count"])
    cluster_mix = mix + Counter({tie_low: tie_low_count, tie_high: 1})
    tie_loads_max = int(settings["spare_tie_loads_max"])
    control_units = tuple(f"{unit}." for unit in settings["spare_control_units"])
    halo = float(settings["macro_halo"]) * dbu

    components = design["components"]
    missing = sorted({item["master"] for item in components.values() if item["master"] not in sizes})
    if missing:
        print(f"spares: FAIL, no size for {', '.join(missing[:3])}")
        return 1

    # clusters and their mix
    clusters = defaultdict(list)
    for name, item in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    check.expect(clusters, "spares: the layout holds no spare cell")
    for index, names in sorted(clusters.items()):
        found = Counter(components[name]["master"] for name in names)
        check.expect(found == cluster_mix, f"spares: cluster {index} holds {dict(found - cluster_mix)} more and "
                                           f"{dict(cluster_mix - found)} fewer cells than planned")
        unplaced = [name for name in names if components[name]["location"] is None]
        check.expect(not unplaced, f"spares: {len(unplaced)} cells of cluster {index} are not placed, such as {unplaced[:1]}")
    spares = {name for names in clusters.values() for name in names}

    # ties: every input of a spare on one of its cluster's tie-low nets, each driven by one of the
    # cluster's tie-low cells and loaded within the bar; no output reaches a net, apart from the
    # tie-low cells'
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in spares:
                pins_of[instance][pin] = net
    inputs = {}
    outputs = {}
    for path in arguments.lef:
        with open(path, errors="replace") as lef:
            macro, pin = None, None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    target = inputs if words[1].startswith("INPUT") else outputs
                    target.setdefault(macro, []).append(pin)
                elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    for target in (inputs, outputs):
                        if pin in target.get(macro, []):
                            target[macro].remove(pin)
    most_loads = 0
    used = set()
    for index, names in sorted(clusters.items()):
        tie_nets = [f"spare_{index}_tie_lo_{copy}" for copy in range(1, tie_low_count + 1)]
        for tie_net in tie_nets:
            connections = design["nets"].get(tie_net, [])
            drivers = [(instance, pin) for instance, pin in connections
                       if instance in components and components[instance]["master"] == tie_low]
            check.expect(len(drivers) == 1 and drivers[0][0] in names, f"spares: {tie_net} is not driven by one of its cluster's tie cells")
            strangers = [instance for instance, pin in connections if instance not in names]
            check.expect(not strangers, f"spares: {tie_net} reaches {strangers[:2]} outside its cluster")
            loads = len(connections) - len(drivers)
            most_loads = max(most_loads, loads)
            check.expect(loads <= tie_loads_max, f"spares: {tie_net} carries {loads} inputs, over {tie_loads_max}")
        for name in names:
            master = components[name]["master"]
            # a spare that a metal change took drives a net of its own; its inputs may be anywhere
            driven = [pins_of[name].get(pin) for pin in outputs.get(master, []) if pins_of[name].get(pin) is not None]
            if master != tie_low and driven:
                used.add(name)
                for net in driven:
                    loads = [item for item in design["nets"].get(net, []) if item[0] != name]
                    check.expect(loads, f"spares: used {name} drives {net}, which has no load")
                continue
            for pin in inputs.get(master, []):
                net = pins_of[name].get(pin)
                check.expect(net in tie_nets, f"spares: {name}/{pin} is on {net}, not on a tie net of its cluster")
            for pin in outputs.get(master, []):
                net = pins_of[name].get(pin)
                allowed = master == tie_low and net in tie_nets
                check.expect(net is None or allowed, f"spares: output {name}/{pin} drives {net}")

    # keep-outs: macros with their halos, and the partial blockages in front of the pin edges
    macros = {name: item for name, item in components.items() if item["master"] in sizes and item["master"].startswith(("fakeram", "fakeregfile"))}
    boxes = {name: box(item, sizes, dbu) for name, item in macros.items()}
    for name in sorted(spares):
        cell = box(components[name], sizes, dbu)
        for macro_name, macro_box in boxes.items():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            check.expect(not overlap(cell, grown), f"spares: {name} lies in the halo of {macro_name}")
        for blockage in design["blockages"]:
            check.expect(not overlap(cell, blockage), f"spares: {name} lies in the blockage at {[um(v) for v in blockage]}")

    # area share against the logic around them
    def area(name):
        width, height = sizes[components[name]["master"]]
        return width * height

    logic = [name for name, item in components.items()
             if name not in spares and name not in macros and not item["master"].startswith(SKIPPED)
             and item["location"] is not None]
    spare_area = sum(area(name) for name in spares)
    logic_area = sum(area(name) for name in logic)
    share = spare_area / logic_area
    low, high = (float(value) for value in settings["spare_share_range"])
    check.expect(low <= share <= high, f"spares: area share {100 * share:.2f}% is outside {100 * low:.0f} to {100 * high:.0f}%")

    # reach: each logic cell's centre to the centroid of the nearest cluster
    def centre(name):
        cell = box(components[name], sizes, dbu)
        return um(cell[0] + cell[2]) / 2, um(cell[1] + cell[3]) / 2

    centroids = []
    for index, names in sorted(clusters.items()):
        points = [centre(name) for name in names]
        centroids.append((index, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    bucket = 10.0
    grid = defaultdict(list)
    for index, x, y in centroids:
        grid[(int(x // bucket), int(y // bucket))].append((x, y))

    def nearest(x, y):
        best = math.inf
        for ring in range(0, 40):
            column, row = int(x // bucket), int(y // bucket)
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for cx, cy in grid.get((column + dx, row + dy), []):
                        best = min(best, math.hypot(cx - x, cy - y))
            if best <= ring * bucket:
                return best
        return best

    # clock gates are held to the bound of all logic, since the clock tree stage moves them after the
    # spare stage
    limits = {"logic": float(settings["spare_distance_max"]), "control": float(settings["spare_distance_control_max"]),
              "control clock gate": float(settings["spare_distance_max"])}
    farthest = {kind: (0.0, None) for kind in limits}
    for name in logic:
        master = components[name]["master"]
        if master.startswith("TIE"):
            continue
        distance = nearest(*centre(name))
        kinds = ["logic"]
        if name.replace("\\", "").startswith(control_units):
            if master.startswith("SDF"):
                kinds.append("control")
            elif master.startswith("ICG"):
                kinds.append("control clock gate")
        for kind in kinds:
            if distance > farthest[kind][0]:
                farthest[kind] = (distance, name)
    for kind, (distance, name) in farthest.items():
        check.expect(distance <= limits[kind], f"spares: {kind} cell {name} is {distance:.1f} um from the nearest cluster, "
                                               f"over {limits[kind]:.0f} um")

    # a grade's setting: registers of these units see a second cluster within the control bound
    double_units = settings.get("spare_double_units", [])
    double_units = tuple(f"{unit}." for unit in ([double_units] if isinstance(double_units, str) else double_units))
    second_farthest = (0.0, None)
    if double_units:
        registers = [name for name in logic if name.replace("\\", "").startswith(double_units)
                     and components[name]["master"].startswith("SDF")]
        check.expect(registers, f"spares: no register of {', '.join(double_units)} in the layout")
        for name in registers:
            x, y = centre(name)
            distances = sorted(math.hypot(cx - x, cy - y) for _, cx, cy in centroids)
            second = distances[1] if len(distances) > 1 else math.inf
            if second > second_farthest[0]:
                second_farthest = (second, name)
        check.expect(second_farthest[0] <= limits["control"],
                     f"spares: register {second_farthest[1]} has its second cluster {second_farthest[0]:.1f} um away, "
                     f"over {limits['control']:.0f} um")

    counts = Counter(components[name]["master"] for name in spares)
    print(f"spares: {len(clusters)} clusters, {len(spares)} cells, {spare_area:.1f} um2 "
          f"({100 * share:.2f}% of {logic_area:.0f} um2 of logic)")
    print("spares by type: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    print(f"spares: at most {most_loads} inputs on a tie-low net")
    if double_units:
        print(f"spares: every register of {', '.join(unit[:-1] for unit in double_units)} has a second cluster within "
              f"{second_farthest[0]:.1f} um")
    free = len([name for name in spares if components[name]["master"] not in (tie_low, tie_high)]) - len(used)
    print(f"spares: {len(used)} used by a metal change, {free} free and tied"
          + (f" (used: {', '.join(sorted(used))})" if used else ""))
    if arguments.states:
        listed = set()
        with open(arguments.states) as states:
            header = None
            for line in states:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if header is None:
                    header = fields
                    continue
                row = dict(zip(header, fields))
                if row.get("state") not in ("free", None):
                    listed.add(row["name"])
        check.expect(header is not None and "state" in header, f"spares: {arguments.states} has no state column")
        check.expect(listed == used, f"spares: the layout uses {sorted(used - listed)[:3]} beyond the table and not "
                                     f"{sorted(listed - used)[:3]} that it lists as used")
    print(f"spares: farthest logic cell {farthest['logic'][0]:.1f} um from a cluster ({farthest['logic'][1]}), "
          f"farthest control register {farthest['control'][0]:.1f} um ({farthest['control'][1]}), "
          f"farthest clock gate of a control unit {farthest['control clock gate'][0]:.1f} um ({farthest['control clock gate'][1]})")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("name\ttype\tx_um\ty_um\torient\tstate\n")
            for index, names in sorted(clusters.items()):
                for name in sorted(names, key=lambda item: (components[item]["location"][1], components[item]["location"][0])):
                    item = components[name]
                    state = "used" if name in used else "free"
                    table.write(f"{name}\t{item['master']}\t{um(item['location'][0]):.3f}\t{um(item['location'][1]):.3f}\t{item['orient']}\t{state}\n")

    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    print("spare check: " + ("passed" if not check.failures else f"{len(check.failures)} failures"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
