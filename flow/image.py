# ----------------------------------------------------------------------------
# image.py
# Layout picture of a placed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import box_of, read_def, read_lef_sizes  # noqa: E402

# layer, name, fill colour, frame colour
LAYERS = [
    (1, 'core', 0x202830, 0x8090a0),
    (2, 'taps and fill', 0x283038, 0x283038),
    (3, 'logic', 0x3c8dbc, 0x3c8dbc),
    (4, 'flops', 0xf0a030, 0xf0a030),
    (5, 'repair', 0x50c878, 0x50c878),
    (6, 'macros', 0x9a9a9a, 0xe0e0e0),
    (7, 'pins', 0xff3030, 0xff3030),
    (8, 'supply stripes', 0x000000, 0x8090a0),
    (9, 'clock runs', 0xff40ff, 0xff40ff),
]

# Stripes are drawn hollow and under the cells, so that they hide nothing.
DRAW_ORDER = [1, 2, 8, 3, 4, 5, 6, 9, 7]

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--width', type=int, default=900)
parser.add_argument('--clock-prefix', help='draw the routed wires of nets with this prefix')
parser.add_argument('--stripes', nargs='*', default=[], help='draw the supply stripes on these layers')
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
    elif kind == 'WELLTAP' or re.search(r'__(fill|decap|tapvpwrvgnd)', master):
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

def route_segments(text, units, keep):
    """Wire segments as (x0, y0, x1, y1) in um of the nets or special nets that keep() accepts."""
    segments = []
    for entry in text.split(';'):
        name = re.match(r'\s*-\s+(\S+)', entry)
        if not name or not keep(name.group(1), entry):
            continue
        for part in re.split(r'\b(?:ROUTED|NEW)\b', entry)[1:]:
            layer = re.match(r'\s*(\w+)(?:\s+(\d+))?', part)
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', part)
            last = None
            for x, y in points:
                x = last[0] if x == '*' else int(x) / units
                y = last[1] if y == '*' else int(y) / units
                if last is not None:
                    width = int(layer.group(2)) / units if layer.group(2) else 0.0
                    segments.append((layer.group(1), width, last[0], last[1], x, y))
                last = (x, y)
    return segments


def wire_box(width, x0, y0, x1, y1):
    half = width / 2
    return box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


text = Path(args.def_file).read_text()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

if args.stripes:
    special = re.search(r'^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS', text, re.M | re.S).group(1)
    for layer, width, *points in route_segments(special, units, lambda name, entry: True):
        if layer in args.stripes and width > 1.0:
            top.shapes(index[8]).insert(wire_box(width, *points))

if args.clock_prefix:
    nets = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.M | re.S).group(1)
    for layer, width, *points in route_segments(nets, units, lambda name, entry: name.startswith(args.clock_prefix)):
        top.shapes(index[9]).insert(wire_box(4.0, *points))

view = lay.LayoutView()
view.set_config('background-color', '#101418')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
cell_view = view.show_layout(layout, False)
view.clear_layers()
for number, name, fill, frame in sorted(LAYERS, key=lambda layer: DRAW_ORDER.index(layer[0])):
    props = lay.LayerPropertiesNode()
    props.source = f'{number}/0@{cell_view + 1}'
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if number == 8 else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

bbox = top.dbbox()
height = int(args.width * bbox.height() / bbox.width())
view.save_image(args.out, args.width, height)
print(f'{args.out}: {args.width} x {height} pixels')
