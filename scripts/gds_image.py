#!/usr/bin/env python3
# ============================================================================
# gds_image.py  Layout picture of a GDS with every level drawn
# ============================================================================
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--top", required=True)
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--layers", default="Activ,Metal3,Metal4,TopMetal1",
                    help="drawing layers of the kit's layer properties to show")
arguments = parser.parse_args()

properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
for path in (arguments.gds, properties):
    if not os.path.isfile(path):
        sys.exit(f"gds_image: missing {path}")

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
layout = view.cellview(0).layout()
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_image: no cell {arguments.top} in {arguments.gds}")
view.cellview(0).cell = top
view.load_layer_props(properties)

# Layers
# Only the drawing purpose of a few layers is shown, so that the
# partitions, the SRAMs and the grid stay readable at this scale.
wanted = set(arguments.layers.split(","))
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    layer, _, purpose = (node.name or "").partition(".")
    node.visible = layer in wanted and purpose == "drawing"
    shown += node.visible
    iterator.next()
if shown == 0:
    sys.exit("gds_image: none of the layers is in the layer properties")

# Picture
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.png, arguments.width, height)
print(f"gds_image: {arguments.png} {arguments.width} x {height} px, {shown} layers, "
      f"cell {arguments.top} {box.width():.1f} x {box.height():.1f} um")
