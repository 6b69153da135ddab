import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf,
           0x393b79, 0xad494a, 0x637939, 0x8c6d31]

boxes_file, image_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# SHAPES
for line in open(boxes_file):
    kind, group, *coordinates = line.split()
    box = db.DBox(*(float(value) for value in coordinates))
    name = {"cell": group, "tap": "taps", "macro": "macros", "pin": "pins", "die": "die"}[kind]
    top.shapes(layer(name)).insert(box)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "layout"
for position, (name, number) in enumerate(sorted(layers.items(), key=lambda item: item[1])):
    properties = lay.LayerProperties()
    properties.source = f"{number + 1}/0"
    properties.name = name
    if name == "die":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif name == "macros":
        properties.fill_color = 0x404040
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    elif name == "pins":
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    elif name == "taps":
        properties.visible = False
    elif name == "unnamed":
        properties.fill_color = 0xd0d0d0
        properties.frame_color = 0xd0d0d0
        properties.dither_pattern = 0
    else:
        colour = COLOURS[position % len(COLOURS)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 900)

# LEGEND
with open(boxes_file.rsplit(".", 1)[0] + ".legend", "w") as legend:
    for position, (name, number) in enumerate(sorted(layers.items(), key=lambda item: item[1])):
        if name not in ("die", "macros", "pins", "taps", "unnamed"):
            legend.write(f"#{COLOURS[position % len(COLOURS)]:06x} {name}\n")
