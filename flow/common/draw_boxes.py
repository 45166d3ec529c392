"""Placement picture: cells coloured by RTL unit, drawn with KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay

box_list, image = sys.argv[1], sys.argv[2]
colours = [0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B,
           0xE377C2, 0x17BECF, 0xBCBD22, 0x7F7F7F]

# Read the boxes
units = {}
die = None
with open(box_list) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        corners = [float(value) for value in corners]
        if unit == "die":
            die = corners
        else:
            units.setdefault(unit, []).append(corners)
print(f"draw_boxes: {sum(len(b) for b in units.values())} boxes in {len(units)} groups")

# Draw one layer a unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
outline = layout.layer(1000, 0)
top.shapes(outline).insert(db.DBox(*die))
plain = ("cells", "macros", "ports", "taps", "pins")
names = sorted(name for name in units if name not in plain)
order = [name for name in ("cells", "macros") if name in units] + names \
    + [name for name in ("ports", "taps", "pins") if name in units]
for number, name in enumerate(order):
    layer = layout.layer(number + 1, 0)
    shapes = top.shapes(layer)
    for corners in units[name]:
        shapes.insert(db.DBox(*corners))
    if name in names:
        centre_x = sum((c[0] + c[2]) / 2 for c in units[name]) / len(units[name])
        centre_y = sum((c[1] + c[3]) / 2 for c in units[name]) / len(units[name])
        label = layout.layer(2000, 0)
        text = db.DText(name, centre_x, centre_y)
        text.size = 1.6
        text.halign = db.HAlign.HAlignCenter
        top.shapes(label).insert(text)

view.show_layout(layout, False)
view.clear_layers()
for number, name in enumerate(order):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    colour = {"cells": 0xE4E4E4, "macros": 0xC8C8C8, "taps": 0xD0D0D0, "ports": 0x9A9A9A,
              "pins": 0x000000}.get(name, colours[number % len(colours)])
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
for source, colour in (("1000/0", 0x000000), ("2000/0", 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 800)
print(f"draw_boxes: wrote {image}")
