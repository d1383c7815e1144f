# Placement picture coloured by unit: klayout -zz -r flow/placement_picture.py -rd boxes=CSV -rd png=FILE
import pya

colours = {
    "macro": 0xb0b0b0, "u_fine": 0xd62728, "u_joint": 0x1f77b4, "u_flag": 0x2ca02c, "u_coarse": 0xff7f0e,
    "u_ring": 0x9467bd, "u_queue": 0x8c564b, "u_desc": 0xe377c2, "u_regs": 0x17becf, "u_bridge": 0x17becf,
    "u_intake": 0xbcbd22, "top": 0x7f7f7f,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for number, unit in enumerate(colours):
    layers[unit] = layout.layer(number + 1, 0)
outline = layout.layer(100, 0)

with open(boxes) as rows:
    for row in rows:
        unit, name, x0, y0, x1, y1 = row.strip().split(",")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            top.shapes(outline).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1], 2.0))
            continue
        top.shapes(layers.get(unit, layers["top"])).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for node in view.each_layer():
    number = node.source_layer
    unit = next((name for name, index in layers.items() if layout.get_info(index).layer == number), None)
    colour = colours.get(unit, 0x000000)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 780)
