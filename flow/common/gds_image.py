#!/usr/bin/env python3
# ============================================================================
# gds_image.py : picture of a GDS layout, drawn by KLayout
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--show", default="M2 M3 M4 M5 M6 M7",
                    help="drawing layers to show, by the names in the layer properties")
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.max_hier()

# Only the routing layers are drawn, solid, so that wiring density shows.
shown = arguments.show.split()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) >= 5 and words[4] == "drawing" and words[3] in shown
    node.dither_pattern = 0
    node.transparent = False
    node.fill_color = {"M2": 0x4060ff, "M3": 0x40c040, "M4": 0xe0a000, "M5": 0xe04040,
                       "M6": 0xc040e0, "M7": 0x40e0e0}.get(words[3] if len(words) > 3 else "", 0x808080)
    node.frame_color = node.fill_color
    iterator.next()

box = view.active_cellview().cell.dbbox()
height = int(arguments.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(arguments.png, arguments.width, height)
print(f"{arguments.png}: {arguments.width} x {height} pixels of {box.width():.3f} x {box.height():.3f} um")
