import argparse
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="the platform's technology file, for its layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="cell layouts")
parser.add_argument("--empty", default="fake", help="prefix of macros that have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the technology's reader settings give the layer map and the pin and label datatypes; the LEF
# paths are given in full, since the technology file counts its own from the DEF's folder
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: {args.def_file} gave no cell {args.top}")

# every placed cell must have come with its layout, and the wiring with its vias
drawn = {cell.name for library in libraries for cell in library.each_cell()}
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name not in drawn and not name.startswith(args.empty) and not name.startswith("VIA"):
        missing.add(name)
if missing:
    sys.exit(f"error: no layout for {len(missing)} cells, such as {sorted(missing)[:3]}")
via_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in VIA_LAYERS]
if all(top.begin_shapes_rec(index).at_end() for index in via_layers):
    sys.exit("error: the GDS holds no via, so the DEF's vias were not found")

layout.write(args.out)
print(f"{args.out}: {sum(1 for _ in top.each_inst())} instances, {layout.cells()} cells")
