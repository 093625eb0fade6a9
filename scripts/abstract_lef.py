#!/usr/bin/env python3
"""Trim the router's abstract of the block to its hand-off form, and check an abstract against the final DEF."""

import argparse
import re
import sys

OBSTRUCTED = [f"M{index}" for index in range(1, 9)]
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}


def read_def(path):
    """Die size in um, pin names and the M9 supply wires (layer rectangles and via points) of the DEF."""
    units = 1000.0
    die = None
    pins = set()
    wires = []
    vias = []
    section = None
    with open(path, errors="replace") as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS"):
                section = None
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1])
            elif section == "SPECIALNETS" and words[0] in ("+", "NEW"):
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s.*?\(\s*(\S+)\s+(\S+)\s*\)(?:\s*\(\s*(\S+)\s+(\S+)\s*\))?\s*(\S*)", line)
                if not match:
                    continue
                layer, width, x1, y1, x2, y2, via = match.groups()
                if x2 is not None:
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if layer == SUPPLY_LAYER:
                        half = float(width) / 2
                        wires.append((min(float(x1), float(x2)) - half, min(float(y1), float(y2)),
                                      max(float(x1), float(x2)) + half, max(float(y1), float(y2))))
                elif via.lower().startswith("via8_9"):
                    vias.append((float(x1), float(y1)))
    if die is None:
        sys.exit(f"error: {path} has no DIEAREA")
    wires = [tuple(value / units for value in wire) for wire in wires]
    vias = [(x / units, y / units) for x, y in vias]
    return die, pins, wires, vias


def parse_lef(text):
    """The macro's size, its pins (direction, use, shapes by layer) and its obstructions by layer."""
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = layer_shapes(pin.group(2))
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obs": layer_shapes(obstruction.group(1)) if obstruction else {},
    }


def layer_shapes(text):
    shapes = {}
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None:
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            shapes[layer].append(tuple(numbers[-4:]))
    return shapes


def trim(text):
    """Supply pins keep their M9 shapes only, and M9 loses its obstruction, since every M9 shape is a supply pin."""
    def supply_pin(match):
        pin = match.group(0)
        if not re.search(r"USE\s+(POWER|GROUND)", pin):
            return pin
        kept = []
        keep = True
        for line in pin.splitlines(keepends=True):
            layer = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer:
                keep = layer.group(1) == SUPPLY_LAYER
            elif not re.match(r"\s*RECT\b", line):
                keep = True
            if keep:
                kept.append(line)
        return re.sub(r"^\s*PORT\s*\n\s*END\s*\n", "", "".join(kept), flags=re.M)

    text = re.sub(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", supply_pin, text, flags=re.S | re.M)
    obstruction = re.search(r"^\s*OBS\b.*?^\s*END\s*$", text, re.S | re.M)
    if obstruction:
        block = re.sub(rf"^\s*LAYER\s+{SUPPLY_LAYER}\s*;\s*\n(?:\s*RECT[^\n]*\n)*", "", obstruction.group(0), flags=re.M)
        text = text[:obstruction.start()] + block + text[obstruction.end():]
    return text


def covers(rect, box, slack=0.001):
    return rect[0] <= box[0] + slack and rect[1] <= box[1] + slack and rect[2] >= box[2] - slack and rect[3] >= box[3] - slack


def check(lef, die, def_pins, wires, vias):
    errors = []
    if lef is None:
        return ["no MACRO in the abstract"]
    width, height = die
    if lef["size"] is None or abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        errors.append(f"outline {lef['size']} differs from the die {width} by {height}")
    outline = (0.0, 0.0, width, height)

    missing = sorted(def_pins - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - def_pins)
    if missing:
        errors.append(f"{len(missing)} pins of the DEF are not in the abstract, such as {missing[:3]}")
    if extra:
        errors.append(f"{len(extra)} pins of the abstract are not in the DEF, such as {extra[:3]}")

    supplies = 0
    for name, pin in lef["pins"].items():
        layers = {layer for layer, rects in pin["shapes"].items() if rects}
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            if layers != {SUPPLY_LAYER}:
                errors.append(f"supply pin {name} has shapes on {sorted(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")
        elif not layers:
            errors.append(f"pin {name} has no shape")
        elif not layers <= SIGNAL_LAYERS:
            errors.append(f"pin {name} lies on {sorted(layers)}, outside M1 to M7")
        if pin["direction"] is None:
            errors.append(f"pin {name} has no direction")
    if supplies < 2:
        errors.append(f"{supplies} supply pins, where VDD and VSS are expected")

    for layer in OBSTRUCTED:
        if not any(covers(rect, outline) for rect in lef["obs"].get(layer, [])):
            errors.append(f"{layer} is not obstructed over the whole outline")
    if lef["obs"].get(SUPPLY_LAYER):
        errors.append(f"{SUPPLY_LAYER} carries an obstruction over the supply pins")

    supply_rects = [rect for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")
                    for rect in pin["shapes"].get(SUPPLY_LAYER, [])]
    if not wires:
        errors.append(f"the DEF has no {SUPPLY_LAYER} supply wire to compare with")
    for wire in wires:
        if not any(covers(rect, wire, 0.01) for rect in supply_rects):
            errors.append(f"{SUPPLY_LAYER} supply wire {wire} lies outside every supply pin")
            break
    for x, y in vias:
        if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in supply_rects):
            errors.append(f"via to {SUPPLY_LAYER} at ({x}, {y}) lies outside every supply pin")
            break
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--raw", help="abstract as the router wrote it, trimmed into --out")
    parser.add_argument("--out", help="hand-off abstract, written from --raw")
    parser.add_argument("--check", help="abstract to check as it is")
    args = parser.parse_args()
    if bool(args.raw) != bool(args.out) or bool(args.raw) == bool(args.check):
        parser.error("give either --raw and --out, or --check")

    if args.raw:
        with open(args.raw) as raw:
            text = trim(raw.read())
        with open(args.out, "w") as out:
            out.write(text)
        path = args.out
    else:
        path = args.check
        with open(path) as lef:
            text = lef.read()

    die, def_pins, wires, vias = read_def(args.def_file)
    lef = parse_lef(text)
    errors = check(lef, die, def_pins, wires, vias)
    for error in errors:
        print(f"error: {path}: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    signals = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    layers = sorted({layer for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["shapes"]})
    print(f"{path}: {lef['size'][0]} by {lef['size'][1]} um, {signals} signal pins on {', '.join(layers)}, "
          f"supply pins on {SUPPLY_LAYER}, obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}")


if __name__ == "__main__":
    main()
