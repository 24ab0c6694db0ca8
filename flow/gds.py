# GDS stream-out

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the kit's layer map
# Every path is made absolute, because the reader takes relative LEF and
# map paths from the DEF's folder.
technology = db.Technology()
technology.load(os.path.abspath(args.tech))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 2
print(f"gds: reading {args.def_file} with {len(args.lef)} LEF and {len(args.gds)} GDS files")
layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Refuse a cell of the DEF that has no layout
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# Check the pins of the top cell
# The kit's decks read a pin from datatype 2 and its label from datatype 25.
pin_purpose, label_purpose = 2, 25
pins = sum(top.shapes(index).size() for index in layout.layer_indexes()
           if layout.get_info(index).datatype == pin_purpose)
labels = sum(1 for index in layout.layer_indexes() if layout.get_info(index).datatype == label_purpose
             for shape in top.shapes(index).each() if shape.is_text())
print(f"gds: {pins} pin shapes on datatype {pin_purpose} and {labels} labels on datatype {label_purpose} in {args.top}")
with open(args.def_file) as text:
    ports = next(int(line.split()[1]) for line in text if line.startswith("PINS "))
if pins < ports or labels < ports:
    sys.exit(f"gds: {args.top} needs a pin shape and a label for each of its {ports} ports")

# Write the top cell and everything below it
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"gds: wrote {args.out}, {len(top.called_cells())} cells below {args.top}")
