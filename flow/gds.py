# GDS merge

import argparse
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell and SRAM layouts merged in.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and SRAM LEF")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and SRAMs")
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--map", required=True, help="layer map of the platform")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with every macro as an empty cell, to be filled from the GDS below
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
lefdef.map_file = str(Path(args.map).resolve())
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

# Fill each placeholder from the layout that holds a cell of its name; the vias of the DEF already have shapes
wanted = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()}
filled = set()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    names = {cell.name for cell in source.each_cell()} & (wanted - filled)
    for name in sorted(names):
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source.cell(name))
        filled.add(name)
    print(f"gds: {len(names)} cells from {path}")

# Every placed master must now have shapes
missing = sorted(wanted - filled)
if missing:
    print(f"gds: {len(missing)} cells have no layout, first {missing[0]}", file=sys.stderr)
    sys.exit(1)

top.name = args.top
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"gds: wrote {args.out}")
