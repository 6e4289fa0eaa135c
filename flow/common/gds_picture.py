"""Renders the metal layers of a GDS as a PNG."""

import argparse

import klayout.lay as lay

# ASAP7 GDS layers, bottom first; upper layers are drawn over lower ones
METALS = [
    ("M2", "20/0", 0x4C72B0),
    ("M3", "30/0", 0x55A868),
    ("M4", "40/0", 0xC44E52),
    ("M5", "50/0", 0x8172B2),
    ("M6", "60/0", 0xCCB974),
    ("M7", "70/0", 0x64B5CD),
    ("M8", "80/0", 0xE17C05),
    ("M9", "90/0", 0x7F7F7F),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--top-layer", default="M9", help="last metal drawn")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(args.gds, True)
view.max_hier()
view.clear_layers()

for name, source, colour in METALS:
    props = lay.LayerPropertiesNode()
    props.name = name
    props.source = source
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
    if name == args.top_layer:
        break

outline = lay.LayerPropertiesNode()
outline.source = "235/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

box = view.active_cellview().cell.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() / 100, box.height() / 100))
view.save_image(args.out, args.width, height)
