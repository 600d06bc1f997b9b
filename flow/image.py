# ----------------------------------------------------------------------------
# image.py
# Layout picture of a placed DEF
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import box_of, read_def, read_lef_sizes  # noqa: E402

# layer, name, fill colour, frame colour
LAYERS = [
    (1, 'core', 0x202830, 0x8090a0),
    (2, 'taps', 0x283038, 0x283038),
    (3, 'logic', 0x3c8dbc, 0x3c8dbc),
    (4, 'flops', 0xf0a030, 0xf0a030),
    (5, 'repair', 0x50c878, 0x50c878),
    (6, 'macros', 0x9a9a9a, 0xe0e0e0),
    (7, 'pins', 0xff3030, 0xff3030),
]

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--width', type=int, default=900)
parser.add_argument('--out', required=True)
args = parser.parse_args()

sizes, lef_pins = read_lef_sizes(args.lef)
design = read_def(args.def_file)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('layout')
index = {number: layout.layer(number, 0, name) for number, name, _, _ in LAYERS}


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


die = design['die']
points = [db.DPoint(x, y) for x, y in zip(die[0::2], die[1::2])]
top.shapes(index[1]).insert(db.DPolygon(points))

for name, component in design['components'].items():
    if component['x'] is None:
        continue
    master = component['master']
    kind = sizes[master][2]
    if kind == 'BLOCK':
        layer = 6
    elif kind == 'WELLTAP':
        layer = 2
    elif 'CLK' in lef_pins[master] or 'CLK_N' in lef_pins[master]:
        layer = 4
    elif name.startswith(('rebuffer', 'load_slew', 'split', 'wire', 'max_length')):
        layer = 5
    else:
        layer = 3
    top.shapes(index[layer]).insert(box(*box_of(component, sizes)))

for shapes in design['pins'].values():
    for pin in shapes:
        if pin['use'] in ('POWER', 'GROUND') or pin['x'] is None:
            continue
        top.shapes(index[7]).insert(box(pin['x'] - 6, pin['y'] - 6, pin['x'] + 6, pin['y'] + 6))

view = lay.LayoutView()
view.set_config('background-color', '#101418')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
cell_view = view.show_layout(layout, False)
view.clear_layers()
for number, name, fill, frame in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f'{number}/0@{cell_view + 1}'
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

bbox = top.dbbox()
height = int(args.width * bbox.height() / bbox.width())
view.save_image(args.out, args.width, height)
print(f'{args.out}: {args.width} x {height} pixels')
