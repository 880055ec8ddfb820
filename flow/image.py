# -----------------------------------------------------------------------------
# image.py  Small PNG of a level, drawn by KLayout
# -----------------------------------------------------------------------------

import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = os.environ["FXT_LEFS"].split()
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_labels = False
config.produce_pins = False
config.produce_lef_pins = False

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.load_layout(os.environ["FXT_DEF"], options, True)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()

width = 640
box = view.cellview(0).layout().top_cell().bbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["FXT_IMAGE"], width, height)
