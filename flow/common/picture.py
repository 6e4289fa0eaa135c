"""Renders a placed DEF with the kit's LEFs as a PNG, cells coloured by unit."""

import argparse
import fnmatch
import json

import klayout.db as db
import klayout.lay as lay

# Units of the tile by instance name; the first pattern that matches wins
UNITS = [
    ("g_engine[[]0[]].u_engine/u_acs/*", "engine 0 add-compare-select", 0xD62728),
    ("g_engine[[]0[]].u_engine/g_bm_*", "engine 0 branch metrics", 0xFF9896),
    ("g_engine[[]0[]].u_engine/*", "engine 0", 0xE377C2),
    ("g_engine[[]1[]].u_engine/u_acs/*", "engine 1 add-compare-select", 0x1F77B4),
    ("g_engine[[]1[]].u_engine/g_bm_*", "engine 1 branch metrics", 0xAEC7E8),
    ("g_engine[[]1[]].u_engine/*", "engine 1", 0x17BECF),
    ("g_engine[[]*[]].u_slicer/*", "slicers", 0xFFD700),
    ("u_file/*", "statistics file", 0x2CA02C),
    ("*", "edge registers, buffers, taps", 0x9E9E9E),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=900)
parser.add_argument("--units", help="JSON list of [pattern, label, colour], for another level")
args = parser.parse_args()
if args.units:
    with open(args.units) as handle:
        UNITS = [(pattern, label, int(colour.lstrip("#"), 16)) for pattern, label, colour in json.load(handle)]

config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.instance_property_name = "name"
# Take every cell from the LEFs, or the cells stay empty ghosts.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# A flat picture layout: cells as boxes by unit, straps, port pins
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
unit_layers = [picture.layer(1000 + number, 0) for number in range(len(UNITS))]
regions = [db.Region() for _ in UNITS]
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    name = str(name).replace("\\", "")
    for number, (pattern, _, _) in enumerate(UNITS):
        if fnmatch.fnmatchcase(name, pattern):
            regions[number].insert(instance.bbox())
            break
for number, region in enumerate(regions):
    canvas.shapes(unit_layers[number]).insert(region.merged())

strap_layer = picture.layer(2000, 0)
pin_layer = picture.layer(2001, 0)
for info in layout.layer_infos():
    if info.name in ("M5", "M6"):
        canvas.shapes(strap_layer).insert(top.shapes(layout.layer(info)))
    elif info.name in ("M4.PIN", "M5.PIN"):
        canvas.shapes(pin_layer).insert(top.shapes(layout.layer(info)))
outline = picture.layer(2002, 0)
canvas.shapes(outline).insert(top.bbox())
picture_file = args.out.rsplit(".", 1)[0] + ".oas"
picture.write(picture_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, True)
view.max_hier()
view.clear_layers()


def show(source, colour, pattern):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)


for number, (_, _, colour) in enumerate(UNITS):
    show(f"{1000 + number}/0", colour, 0)
show("2000/0", 0x606060, 1)
show("2001/0", 0x000000, 0)
show("2002/0", 0x000000, 1)

box = canvas.bbox()
view.zoom_box(box.enlarged(box.width() // 50, box.height() // 50).to_dtype(picture.dbu))
view.save_image(args.out, args.size, args.size)
