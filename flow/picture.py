# ----------------------------------------------------------------------------
# picture.py
# Layout picture of the routed block from its GDS
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

# Only the signal metals and their vias are drawn. The met5 straps of the
# grid would cover the routing below them.
SHOWN = {(67, 20), (68, 20), (69, 20), (70, 20), (71, 20),
         (67, 44), (68, 44), (69, 44), (70, 44)}

parser = argparse.ArgumentParser()
parser.add_argument('--gds', required=True)
parser.add_argument('--properties', required=True)
parser.add_argument('--width', type=int, default=900)
parser.add_argument('--out', required=True)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.load_layout(args.gds, False)
view.load_layer_props(args.properties)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in SHOWN
    layers.next()

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = round(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f'wrote {args.out}, {args.width} x {height} pixels')
