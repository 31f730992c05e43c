# ----------------------------------------------------------------------------
# layout_picture.py : small PNG of a placed or routed level
# ----------------------------------------------------------------------------
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=D -rd lefs=L1,L2 -rd out=P
import pya

layout_options = pya.LoadLayoutOptions()
layout_options.lefdef_config.lef_files = lefs.split(",")
layout_options.lefdef_config.macro_resolution_mode = 1
layout_options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], layout_options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 640, 640)
