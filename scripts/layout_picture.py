# Layout picture of chosen layers

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Write a PNG of a GDS that shows the named layers alone.")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--show", required=True,
                    help="comma-separated GDS layers to show, as LAYER[/DATATYPE][:COLOUR], "
                         "where a colour draws the layer solid and 'frame' draws its outline alone")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

styles = {}
for item in arguments.show.split(","):
    name, _, colour = item.partition(":")
    layer, _, datatype = name.partition("/")
    styles[(int(layer), int(datatype) if datatype else None)] = colour

# load the layout
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.max_hier()

# show the named layers alone
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    if key not in styles:
        key = (node.source_layer, None)
    node.visible = key in styles
    colour = styles.get(key, "")
    if colour == "frame":
        node.dither_pattern = 1
        node.frame_color = 0x000000
        node.width = 2
    elif colour:
        node.dither_pattern = 0
        node.fill_color = int(colour.lstrip("#"), 16)
        node.frame_color = int(colour.lstrip("#"), 16)
    shown += node.visible
    iterator.next()
if shown == 0:
    sys.exit("no layer left to show")

# write the picture
view.zoom_fit()
box = view.active_cellview().cell.bbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.png, arguments.width, height)
print(f"wrote {arguments.png}, {arguments.width} x {height} pixels, {shown} layers shown")
