#!/usr/bin/env python3
"""Compare two GDS layouts of the block mask by mask, and fail when a metal-only change touched a layer that it must keep.

Every layer is named as the kit's layer properties name it, then by the layer map of the technology's
LEF/DEF reader, and falls into one of three classes.

Base: the front end and the middle of line, which ASAP7 draws inside the cells. These are the wells,
fins, gate, dummy gate and gate cut, active, the n and p selects, the Vt and SDT implants, the local
interconnects LIG and LISD, and V0, which joins them to M1. V0 is the contact level, not a routing via,
because the technology LEF has no routing layer below M1 and no via through V0, so every V0 shape comes
from a cell layout.
Layers that are no mask but mark where cells and the outline lie (BOUNDARY, DIEAREA, TEXT, SRAMDRC and
the DEF's placement blockages and regions) are counted as base too, since a metal-only change keeps
every cell and the outline where they are.

Metal and via: M1 to M9 and V1 to V9. The cell pins of ASAP7 are on M1, so a spare cell is wired up
from M1 and V1 upwards, and these are the masks that a metal-only change may alter.

Held: metal and via masks that must also stay as they are. By default these are M8 and M9, which carry
only the power grid, their vias V7 and V8, and V9 above M9.
"""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BASE_NAMES = {
    "well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0",
    "SDT", "SLVT", "LVT", "SRAMVT", "P_SUB", "SRAMDRC", "BOUNDARY", "TEXT", "DIEAREA", "Die Area",
}
PURPOSES = {"drawing", "pin", "PIN", "label", "net", "blockage"}
METAL = re.compile(r"^[MV][1-9]$")
DEFAULT_HOLD = ["M8", "M9", "V7", "V8", "V9"]

layouts = {}


def fail(message):
    print(f"error: {message}")
    sys.exit(2)


def kit_layer_names(lyt_path):
    """(layer, datatype) -> (name, purpose), and the layers that the LEF/DEF reader makes by name only."""
    try:
        technology = ElementTree.parse(lyt_path).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        fail(f"cannot read the technology file {lyt_path}: {problem}")
    names = {}

    # layer properties first
    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        fail(f"{lyt_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(lyt_path), properties_file)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        fail(f"cannot read the layer properties {properties_path}: {problem}")
    for entry in properties.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+?)\s*$", entry.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).rsplit(" ", 1)
        if len(words) == 2 and words[1] in PURPOSES:
            name, purpose = words[0], words[1].lower()
        else:
            name, purpose = label.group(1), ""
        names[(int(source.group(1)), int(source.group(2)))] = (name, purpose)

    # then the reader's layer map, for the numbers that the properties leave out
    lefdef = technology.find("reader-options/lefdef")
    if lefdef is None:
        fail(f"{lyt_path} has no LEF/DEF reader settings")
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef.findtext("layer-map") or ""):
        base, _, suffix = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, suffix.lower() or "drawing"))
    unnumbered = {lefdef.findtext(tag) for tag in ("placement-blockage-layer", "region-layer")} - {None, ""}
    return names, unnumbered


def layer_class(name, hold, base_names):
    if METAL.match(name):
        return "held" if name in hold else "metal/via"
    if name in base_names:
        return "base"
    return None


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        fail(f"cannot read {path}: {problem}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    if all(top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
        fail(f"{top_name} in {path} holds no shapes")
    return layout


def flat_texts(layout, index):
    iterator = layout.cell(layouts["top"]).begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    for item in iterator:
        text = item.shape().text.transformed(item.trans())
        texts[(text.string, text.x, text.y)] += 1
    return texts


def compare_layer(key):
    regions = []
    texts = []
    for side in ("before", "after"):
        layout = layouts[side]
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            texts.append(collections.Counter())
        else:
            regions.append(db.Region(layout.cell(layouts["top"]).begin_shapes_rec(index)))
            texts.append(flat_texts(layout, index))
    difference = regions[0] ^ regions[1]
    dbu = layouts["before"].dbu
    box = difference.bbox()
    where = "" if box.empty() else f"({box.left * dbu:.2f} {box.bottom * dbu:.2f}) ({box.right * dbu:.2f} {box.top * dbu:.2f})"
    text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return {
        "key": key,
        "before": regions[0].count() + sum(texts[0].values()),
        "after": regions[1].count() + sum(texts[1].values()),
        "polygons": difference.count(),
        "area": difference.area() * dbu * dbu,
        "texts": text_changes,
        "where": where,
    }


def used_layers(layout, top_name):
    top = layout.cell(top_name)
    keys = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file, which names its layer properties")
    parser.add_argument("--top", default="fre")
    parser.add_argument("--hold", action="append", default=[], metavar="LAYER",
                        help=f"metal or via layer to hold besides {' '.join(DEFAULT_HOLD)}, once for each")
    parser.add_argument("--layer", action="append", default=[], metavar="L/D=NAME",
                        help="number that the GDS writer gave a layer which the LEF/DEF reader makes by name only")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once, one process each")
    args = parser.parse_args()
    start = time.time()

    names, unnumbered = kit_layer_names(args.lyt)
    base_names = BASE_NAMES | unnumbered
    hold = set(DEFAULT_HOLD)
    for name in args.hold:
        if not METAL.match(name):
            fail(f"--hold {name}: only metal and via layers (M1 to M9, V1 to V9) can be held")
        hold.add(name)
    for item in args.layer:
        match = re.match(r"^(\d+)/(\d+)=(\S+)$", item)
        if not match:
            fail(f"--layer {item}: expected LAYER/DATATYPE=NAME")
        key = (int(match.group(1)), int(match.group(2)))
        if match.group(3) not in unnumbered:
            fail(f"--layer {item}: the reader makes no layer {match.group(3)} by name only (it makes {', '.join(sorted(unnumbered))})")
        if key in names:
            fail(f"--layer {item}: the kit already names {key[0]}/{key[1]} as {' '.join(names[key]).strip()}")
        names[key] = (match.group(3), "")

    layouts["before"] = read_layout(args.before, args.top)
    layouts["after"] = read_layout(args.after, args.top)
    layouts["top"] = args.top
    if layouts["before"].dbu != layouts["after"].dbu:
        fail(f"database units differ: {layouts['before'].dbu} and {layouts['after'].dbu}")

    # every layer with shapes must have a name and a class before any comparison
    keys = sorted(used_layers(layouts["before"], args.top) | used_layers(layouts["after"], args.top))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    unclassed = [f"{layer}/{datatype} {names[(layer, datatype)][0]}" for layer, datatype in keys
                 if (layer, datatype) in names and layer_class(names[(layer, datatype)][0], hold, base_names) is None]
    if unnamed or unclassed:
        fail(f"layers without a name in the kit's layer map: {', '.join(unnamed) or 'none'}; "
             f"named layers without a class: {', '.join(unclassed) or 'none'}")

    # the children share both layouts from the fork
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = list(pool.imap_unordered(compare_layer, keys))

    order = {"metal/via": 0, "held": 1, "base": 2}
    changed = []
    for result in results:
        name, purpose = names[result["key"]]
        result["name"] = name
        result["purpose"] = purpose
        result["class"] = layer_class(name, hold, base_names)
        if result["polygons"] or result["texts"]:
            changed.append(result)
    changed.sort(key=lambda result: (order[result["class"]], result["key"]))

    print(f"masks: {args.before} against {args.after}, cell {args.top}, {len(keys)} layers, held {' '.join(sorted(hold))}")
    header = ("layer", "name", "purpose", "class", "shapes before", "shapes after", "xor polygons", "xor area (um2)",
              "texts changed", "extent of the differences (um)")
    rows = [header] + [(f"{r['key'][0]}/{r['key'][1]}", r["name"], r["purpose"], r["class"], str(r["before"]),
                        str(r["after"]), str(r["polygons"]), f"{r['area']:.4f}", str(r["texts"]), r["where"])
                       for r in changed]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows if changed else []:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"{len(keys) - len(changed)} layers unchanged")

    failed = False
    for layer_type in ("base", "held"):
        layers = [f"{r['key'][0]}/{r['key'][1]} {r['name']} {r['purpose']}".rstrip() for r in changed if r["class"] == layer_type]
        if layers:
            print(f"masks: FAIL, {layer_type} layers differ ({len(layers)}): {', '.join(layers)}")
            failed = True
    metal = sum(1 for r in changed if r["class"] == "metal/via")
    if not failed:
        print(f"masks: PASS, {metal} metal and via layers differ, no base or held layer does")
    print(f"masks: {time.time() - start:.0f} s with {args.jobs} processes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
