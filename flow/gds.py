# ----------------------------------------------------------------------------
# gds.py
# GDS of the routed block with the cell layouts merged
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import klayout.db as db

# Pin shapes come out on datatype 16. The top level's wires end on the
# drawing datatype 20, so the block's pins are drawn there too.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = [67, 68, 69, 70, 71, 72]

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--tech', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--gds', nargs='+', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed layout from the DEF
# ----------------------------------------------------------------------------

# The technology names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere would lose its vias with only a warning, so the LEF files
# are given by their full paths.
technology = db.Technology()
technology.load(str(Path(args.tech).resolve()))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f'no cell {args.top} in {args.def_file}')
print(f'read {args.def_file}: {top.child_cells()} cells used')

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The cells stand as LEF abstracts. They are emptied and take the shapes of
# the cells of the same name in the kit's layouts.
abstracts = [cell for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_')]
for cell in abstracts:
    cell.clear()
for gds in args.gds:
    layout.read(gds)

missing = [cell.name for cell in abstracts if cell.is_empty()]
if missing:
    sys.exit(f'no layout for {len(missing)} cells, first {missing[:5]}')

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

copied = 0
for number in METAL_LAYERS:
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(drawing_layer).insert(shapes)
print(f'{copied} pin shapes copied to the drawing layers')

layout.write(args.out)
print(f'wrote {args.out}: {len(abstracts)} cell layouts merged, top cell {top.name}')
