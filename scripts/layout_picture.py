# ----------------------------------------------------------------------------
# layout_picture.py : small PNG of a placed or routed level
# ----------------------------------------------------------------------------
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=D -rd lefs=L1,L2 -rd out=P
#        [-rd width=W -rd height=H -rd hide=M7,M8,*.OBS]
import fnmatch
import pya

layout_options = pya.LoadLayoutOptions()
layout_options.lefdef_config.lef_files = lefs.split(",")
layout_options.lefdef_config.macro_resolution_mode = 1
layout_options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], layout_options, True)
view.max_hier()

# Layers named in hide are left out, so that the top's supply straps do not
# cover the cells.
hidden = [name for name in globals().get("hide", "").split(",") if name]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("@")[0].split(" ")[0]
    base = name.split(".")[0]
    if any(fnmatch.fnmatch(name, item) or base == item for item in hidden):
        properties.visible = False
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(globals().get("width", 640)), int(globals().get("height", 640)))
