# Placement picture from a DEF, with KLayout: klayout -zz -r flow/placement_image.py
# -rd layout=FILE -rd lefs="A.lef B.lef" -rd png=FILE
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_regular_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pins = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, 1000)
