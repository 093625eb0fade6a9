#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PAGE_WEST = ("u_page_b0_lo", "u_page_b0_hi")
PAGE_EAST = ("u_page_b1_lo", "u_page_b1_hi")
NORTH_MACROS = ("u_tag", "u_state", "u_hole_lo", "u_hole_hi")
SOUTH_MACROS = ("u_link",)
WEST_PORTS = ("in_", "clk", "rst_n")
EAST_PORTS = ("out_",)
SOUTH_PORTS = ("reg_", "scan_")
TILE_SIDES = (("north", ("in_",)), ("south", ("out_",)), ("west", ("reg_", "scan_", "clk", "rst_n")))
TILE_PAGES = (("u_page_b0_lo", "u_page_b1_lo"), ("u_page_b0_hi", "u_page_b1_hi"))
ORIENTATIONS = {"R0": "N", "MY": "FN"}
LAYER_ORDER = {f"M{index}": index for index in range(1, 10)}
FILLER_PREFIXES = ("FILLER", "DECAP")


def read_settings(path):
    """The sets of a settings file; a grade's file sources the block's first (a 'source' line naming a
    file beside it), and its own sets then win."""
    settings = {}
    with open(path) as text:
        lines = iter(text.read().splitlines())
    for line in lines:
        source = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", line)
        if source:
            settings.update(read_settings(os.path.join(os.path.dirname(path), source.group(1))))
            continue
        # a braced value may run over several lines, and a group inside it is one more brace deep
        while re.match(r"\s*set\s+\w+\s+\{", line) and line.count("{") > line.count("}"):
            line += " " + next(lines)
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
        if match:
            value = match.group(2)[1:-1].split() if match.group(2).startswith("{") else [match.group(2)]
            settings[match.group(1)] = value if len(value) != 1 else value[0]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path, errors="replace") as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(lines):
    """DEF statements of a section, each a list of words, cut at ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "routed_layers": defaultdict(set)}
    sections = defaultdict(list)
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design.setdefault("rows", []).append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                current = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                sections[current].append(line)

    for words in statements(sections["COMPONENTS"]):
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        location, orient = None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        design["components"][name] = {"master": master, "location": location, "orient": orient}

    for words in statements(sections["PINS"]):
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layer": None, "location": None}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][words[1]] = pin

    for words in statements(sections["NETS"]):
        if len(words) < 2 or words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                design["routed_layers"][words[1]].add(words[position + 1])

    for words in statements(sections["BLOCKAGES"]):
        if "PLACEMENT" in words and "RECT" in words:
            start = words.index("RECT")
            numbers = [int(word) for word in words[start:] if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(tuple(numbers[:4]))
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    dbu = design["dbu"]
    check = Checker()

    def um(value):
        return value / dbu

    components = design["components"]
    unknown = sorted({item["master"] for item in components.values()} - set(sizes))
    if unknown:
        sys.exit(f"error: no LEF size for {', '.join(unknown[:5])}")
    macros = {name: item for name, item in components.items() if sizes[item["master"]][0] * sizes[item["master"]][1] > 50}
    fillers = {name for name, item in components.items() if item["master"].startswith(FILLER_PREFIXES)}
    cells = {name: item for name, item in components.items() if name not in macros and name not in fillers}

    def macro(prefix):
        found = [name for name in macros if name.split(".")[0] == prefix]
        if not check.expect(len(found) == 1, f"macros: expected one macro for {prefix}, found {len(found)}"):
            return None
        return found[0]

    # core from the rows
    rows = design["rows"]
    heights = sorted({y for _, y, _ in rows})
    row_height = heights[1] - heights[0]
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    halo = round(float(settings["macro_halo"]) * dbu)

    # outline frozen with the RTL
    die = design["die"]
    for what, found, width, height in (("die", die, "die_width", "die_height"), ("core", core, "core_width", "core_height")):
        wanted = (float(settings[width]), float(settings[height]))
        check.expect(abs(um(found[2] - found[0]) - wanted[0]) < 0.001 and abs(um(found[3] - found[1]) - wanted[1]) < 0.001,
                     f"outline: {what} is {um(found[2] - found[0]):.3f} x {um(found[3] - found[1]):.3f} um,"
                     f" not the frozen {wanted[0]:.3f} x {wanted[1]:.3f} um")

    # a tile: twice as wide as tall within a site, core area near the block's, die area bounded
    tile = settings.get("floorplan_kind") == "tile"
    site = round(0.054 * dbu)
    if tile:
        ratio = float(settings["aspect_ratio"])
        for what, area in (("die", die), ("core", core)):
            width, height = area[2] - area[0], area[3] - area[1]
            check.expect(abs(width - ratio * height) <= site / 2,
                         f"outline: {what} is {um(width):.3f} x {um(height):.3f} um, not {ratio:g}:1 within a site")
        target = float(settings["core_area_target"])
        check.expect(abs(core_area / target - 1) <= float(settings["core_area_tolerance"]),
                     f"outline: core area {core_area:.1f} um2 is more than {100 * float(settings['core_area_tolerance']):g}% from {target:g} um2")
        die_area = um(die[2] - die[0]) * um(die[3] - die[1])
        check.expect(die_area <= float(settings["die_area_max"]),
                     f"outline: die area {die_area:.1f} um2 is over {settings['die_area_max']} um2")
        print(f"outline: die {um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um ({die_area:.1f} um2),"
              f" core {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um ({core_area:.1f} um2)")

    # macro columns and bands
    boxes = {name: box(item, sizes, dbu) for name, item in macros.items()}
    page_west = [macro(prefix) for prefix in PAGE_WEST]
    page_east = [macro(prefix) for prefix in PAGE_EAST]
    regions = {}
    if tile:
        # every macro at its planned place and orientation; like halves of the two banks face each
        # other across their channel at the same height
        page_west = page_east = [None]
        plan = settings["tile_macros"]
        for index in range(0, len(plan), 5):
            prefix, master, x, y, orientation = plan[index:index + 5]
            name = macro(prefix)
            if not name:
                continue
            check.expect(macros[name]["master"] == master, f"macros: {name} is {macros[name]['master']}, not {master}")
            check.expect(macros[name]["orient"] == ORIENTATIONS[orientation],
                         f"macros: {name} is {macros[name]['orient']}, not {ORIENTATIONS[orientation]} as planned")
            wanted = (core[0] + float(x) * dbu, core[1] + float(y) * dbu)
            check.expect(abs(boxes[name][0] - wanted[0]) <= 0.05 * dbu and abs(boxes[name][1] - wanted[1]) <= 0.05 * dbu,
                         f"macros: {name} is at {um(boxes[name][0] - core[0]):.3f}, {um(boxes[name][1] - core[1]):.3f} um,"
                         f" not the planned {x}, {y}")
        pages = [[macro(prefix) for prefix in pair] for pair in TILE_PAGES]
        if None not in pages[0] + pages[1]:
            for west, east in pages:
                check.expect(macros[west]["orient"] == "FN" and macros[east]["orient"] == "N"
                             and boxes[west][2] < boxes[east][0],
                             f"macros: {west} and {east} do not face each other across their channel")
                check.expect(boxes[west][1] == boxes[east][1], f"macros: {west} and {east} are not at the same height")
            names = pages[0] + pages[1]
            low, high = min(boxes[n][1] for n in names), max(boxes[n][3] for n in names)
            left, right = min(boxes[n][0] for n in names), max(boxes[n][2] for n in names)
            regions = {
                "descriptor side": (core[0], core[1], left - halo, core[3]),
                "north band": (left - halo, high + halo, core[2], core[3]),
                "channel A": (boxes[pages[0][0]][2] + halo, low, boxes[pages[0][1]][0] - halo, high),
                "channel B": (boxes[pages[1][0]][2] + halo, low, boxes[pages[1][1]][0] - halo, high),
                "south band": (left - halo, core[1], core[2], low - halo),
            }
        page_top = page_bottom = None
    if None in page_west + page_east:
        page_top = page_bottom = None
    else:
        for name in page_west:
            check.expect(macros[name]["orient"] == "FN", f"macros: {name} is {macros[name]['orient']}, not mirrored (FN) with pins to the channel")
            check.expect(boxes[name][0] == core[0], f"macros: {name} is not flush with the west core edge")
        for name in page_east:
            check.expect(macros[name]["orient"] == "N", f"macros: {name} is {macros[name]['orient']}, not N with pins to the channel")
            check.expect(boxes[name][2] == core[2], f"macros: {name} is not flush with the east core edge")
        for low, high in (page_west, page_east):
            check.expect(boxes[low][1] >= boxes[high][3], f"macros: the low half ({low}) is not north of the high half ({high})")
        for west, east in zip(page_west, page_east):
            check.expect(boxes[west][1] == boxes[east][1], f"macros: {west} and {east} do not face each other across the channel")
        page_bottom = min(boxes[name][1] for name in page_west + page_east)
        page_top = max(boxes[name][3] for name in page_west + page_east)
        middle = (core[1] + core[3]) / 2
        check.expect(abs((page_bottom + page_top) / 2 - middle) <= row_height,
                     f"macros: the page buffer is centred {um((page_bottom + page_top) / 2 - middle):.2f} um off the middle of the length")
        for prefix in NORTH_MACROS:
            name = macro(prefix)
            if name:
                check.expect(boxes[name][1] >= page_top, f"macros: {name} is not in the north band")
        for prefix in SOUTH_MACROS:
            name = macro(prefix)
            if name:
                check.expect(boxes[name][3] <= page_bottom, f"macros: {name} is not in the south band")

    # utilization, overall and by band
    cell_area = {name: sizes[item["master"]][0] * sizes[item["master"]][1] for name, item in cells.items()}
    macro_area = sum(um(b[2] - b[0]) * um(b[3] - b[1]) for b in boxes.values())
    utilization = (sum(cell_area.values()) + macro_area) / core_area
    print(f"utilization {utilization:.3f} of a {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um core"
          f" (planned {settings['core_utilization_range'][0]} to {settings['core_utilization_range'][1]} at synthesis)")
    check.expect(utilization <= float(settings["utilization_max"]),
                 f"utilization: {utilization:.3f} is over {settings['utilization_max']}")
    if page_top is not None:
        channel_left = max(boxes[name][2] for name in page_west) + halo
        channel_right = min(boxes[name][0] for name in page_east) - halo
        regions = {
            "north band": (core[0], page_top + halo, core[2], core[3]),
            "channel": (channel_left, page_bottom, channel_right, page_top),
            "south band": (core[0], core[1], core[2], page_bottom - halo),
        }
    if regions:
        for band, area in regions.items():
            free = um(area[2] - area[0]) * um(area[3] - area[1])
            for macro_box in boxes.values():
                grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
                free -= um(um(overlap(grown, area)))
            used = sum(cell_area[name] for name, item in cells.items()
                       if area[0] <= item["location"][0] < area[2] and area[1] <= item["location"][1] < area[3])
            density = used / free if free > 0 else 1.0
            print(f"{band}: density {density:.3f} ({used:.0f} of {free:.0f} um2 free)")
            check.expect(density <= float(settings["band_density_max"]),
                         f"utilization: {band} density {density:.3f} is over {settings['band_density_max']}")

    # keep-outs: no cell in a halo, a partial blockage in front of each pin edge
    for name, macro_box in boxes.items():
        grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
        intruders = [cell for cell, item in cells.items() if overlap(box(item, sizes, dbu), grown)]
        check.expect(not intruders, f"keep-out: {len(intruders)} cells inside the halo of {name}, such as {intruders[:1]}")
        pin_edge = macro_box[2] if macros[name]["orient"] == "FN" else macro_box[0]
        facing = [b for b in design["blockages"] if b[1] <= macro_box[1] and b[3] >= macro_box[3]
                  and min(abs(b[0] - pin_edge), abs(b[2] - pin_edge)) <= 2 * halo]
        check.expect(facing, f"keep-out: no placement blockage in front of the pin edge of {name}")

    # pins by prefix, side and layer
    middle = (core[1] + core[3]) / 2
    span = float(settings["port_span"]) * um(core[3] - core[1]) / 2 * dbu
    for name, pin in design["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if not check.expect(pin["location"] is not None, f"pins: {name} is not placed"):
            continue
        x, y = pin["location"]
        side = ("west" if x <= die[0] + halo else "east" if x >= die[2] - halo else
                "south" if y <= die[1] + halo else "north" if y >= die[3] - halo else "inside")
        if tile:
            expected = next((edge for edge, prefixes in TILE_SIDES if name.startswith(prefixes)), None)
            if not check.expect(expected is not None, f"pins: {name} has no known prefix"):
                continue
            layer = settings[f"{expected}_pin_layer"]
            check.expect(side == expected, f"pins: {name} is on the {side} edge, not {expected}")
            check.expect(pin["layer"] == layer, f"pins: {name} is on {pin['layer']}, not {layer}")
            if name in ("clk", "rst_n"):
                row = core[1] + float(settings["trunk_row"]) * dbu
                check.expect(abs(y - row) <= 2.1 * dbu, f"pins: {name} is {um(y - row):.1f} um from the clock trunk's row")
            continue
        if name.startswith(WEST_PORTS):
            expected, layer = "west", settings["channel_pin_layer"]
        elif name.startswith(EAST_PORTS):
            expected, layer = "east", settings["channel_pin_layer"]
        elif name.startswith(SOUTH_PORTS):
            expected, layer = "south", settings["south_pin_layer"]
        else:
            check.expect(False, f"pins: {name} has no known prefix")
            continue
        check.expect(side == expected, f"pins: {name} is on the {side} edge, not {expected}")
        check.expect(pin["layer"] == layer, f"pins: {name} is on {pin['layer']}, not {layer}")
        if expected in ("west", "east"):
            check.expect(abs(y - middle) <= span, f"pins: {name} lies outside the middle of the {expected} edge")
        if name in ("clk", "rst_n"):
            check.expect(abs(y - middle) <= 2 * dbu, f"pins: {name} is {um(y - middle):.1f} um from the middle of the west edge")

    # bit order of the tile's data buses, west to east
    if tile:
        for bus in ("in_data", "out_data"):
            bits = sorted((int(match.group(1)), pin["location"][0]) for name, pin in design["pins"].items()
                          if pin["location"] and (match := re.fullmatch(rf"{bus}\[(\d+)\]", name)))
            check.expect(len(bits) == 256, f"pins: {bus} has {len(bits)} bits placed, not 256")
            reversed_bits = [bit for (bit, x), (_, next_x) in zip(bits, bits[1:]) if next_x <= x]
            check.expect(not reversed_bits, f"pins: {bus} is out of order west to east after bit {reversed_bits[:1]}")

    # routing layers
    top_signal = max(LAYER_ORDER[layer] for layer in settings["signal_layers"] + settings["clock_layers"])
    check.expect(top_signal <= 7, f"layers: signals may route up to M{top_signal}, over M7")
    for name, pin in design["pins"].items():
        if pin.get("use") not in ("POWER", "GROUND") and pin["layer"]:
            check.expect(LAYER_ORDER.get(pin["layer"], 99) <= 7, f"layers: pin {name} is on {pin['layer']}")
    for net, layers in design["routed_layers"].items():
        high = [layer for layer in layers if LAYER_ORDER.get(layer, 0) > 7]
        check.expect(not high, f"layers: net {net} is routed on {', '.join(sorted(high))}")

    # scan chains by domain
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    loads = design["nets"]

    def follow(net, wanted):
        """Loads on the pin 'wanted' reached from a net through buffers and inverter pairs."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
                continue
            master = components[instance]["master"]
            if pin == wanted and master.startswith("SDF"):
                found.append((instance, pin))
            elif pin == "A" and master.startswith(("BUF", "INV")):
                found.extend(follow(pins_of[instance].get("Y"), wanted))
        return found

    def clock_root(instance):
        net = pins_of[instance].get("CLK")
        for _ in range(64):
            drivers = [(inst, pin) for inst, pin in loads.get(net, []) if inst == "PIN" or pin in ("Y", "GCLK")]
            if not drivers:
                return None
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            net = pins_of[inst].get("CLK" if master.startswith("ICG") else "A")
        return None

    # spare flops stay off the chains with every input tied, as the spare check holds them
    flops = {name for name, item in cells.items() if item["master"].startswith("SDF") and not name.startswith("spare_")}
    plain = [name for name, item in cells.items() if item["master"].startswith(("DFF", "DHL", "DLL"))]
    check.expect(not plain, f"scan: {len(plain)} flops have no scan twin, such as {plain[:1]}")
    chains = int(settings["scan_core_chains"]) + int(settings["scan_register_chains"])
    seen = set()
    for chain in range(chains):
        domain = "reg_clk" if chain >= int(settings["scan_core_chains"]) else "clk"
        start = design["pins"].get(f"scan_in[{chain}]")
        net = next((n for n, c in loads.items() if ("PIN", f"scan_in[{chain}]") in c), None)
        if not check.expect(start is not None and net is not None, f"scan: scan_in[{chain}] is not connected"):
            continue
        length, last, ended = 0, None, False
        while True:
            reached = follow(net, "SI")
            ports = [pin for instance, pin in reached if instance == "PIN" and pin.startswith("scan_out")]
            reached = [item for item in reached if item[0] != "PIN"]
            if ports:
                check.expect(ports == [f"scan_out[{chain}]"] and not reached,
                             f"scan: chain {chain} ends at {ports} with {len(reached)} more scan inputs")
                ended = True
                break
            if not check.expect(len(reached) == 1, f"scan: chain {chain} splits or stops after {length} flops"):
                break
            instance = reached[0][0]
            if not check.expect(instance not in seen, f"scan: {instance} is on two chains"):
                break
            seen.add(instance)
            root = clock_root(instance)
            check.expect(root == domain, f"scan: {instance} on chain {chain} is clocked from {root}, not {domain}")
            length += 1
            last = instance
            net = pins_of[instance].get("QN")
        if ended:
            check.expect(last is None or "stage1" not in last, f"scan: chain {chain} ends on the synchronizer stage {last}")
            print(f"scan chain {chain} ({domain}): {length} flops")
    missing = flops - seen
    check.expect(not missing, f"scan: {len(missing)} scan flops are on no chain, such as {sorted(missing)[:1]}")

    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"floorplan check: {len(check.failures)} failures")
        sys.exit(1)
    print("floorplan check: passed")


if __name__ == "__main__":
    main()
