# Global-route overflow map: klayout -zz -r flow/congestion_picture.py -rd report=RPT -rd boxes=CSV -rd png=FILE
# Gcells are shaded by their overflow (1, 2 to 3, 4 to 7, 8 and more), over the macros and the die outline.
import re

import pya

levels = [(1, 0xfdd49e), (2, 0xfc8d59), (4, 0xd7301f), (8, 0x7f0000)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
macro_layer = layout.layer(1, 0)
outline = layout.layer(2, 0)
level_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]

with open(boxes) as rows:
    for row in rows:
        unit, name, x0, y0, x1, y1 = row.strip().split(",")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            top.shapes(outline).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                  pya.DPoint(box.right, box.bottom), box.p1], 2.0))
        elif unit == "macro":
            top.shapes(macro_layer).insert(box)

pattern = re.compile(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
overflow = {}
for match in pattern.finditer(open(report).read()):
    value = int(match.group(1))
    key = tuple(float(v) for v in match.group(2, 3, 4, 5))
    overflow[key] = overflow.get(key, 0) + value
for key, value in overflow.items():
    index = max(i for i, (low, _) in enumerate(levels) if value >= low)
    top.shapes(level_layers[index]).insert(pya.DBox(*key))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
colours = {1: 0xb0b0b0, 2: 0x000000}
colours.update({10 + index: colour for index, (_, colour) in enumerate(levels)})
for node in view.each_layer():
    colour = colours.get(node.source_layer, 0x000000)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 780)
