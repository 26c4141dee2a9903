import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: python layout_png.py DESIGN.def OUT.png [MACRO.lef ...]
kit_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(kit_lef, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(kit_lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(kit_lef, name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]
lefs += [os.path.abspath(path) for path in sys.argv[3:]]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()

# the power straps on M5 and above hide the cells, so only the lower layers are drawn
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source.split(".")[0].split(" ")[0] in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(sys.argv[2], 900, 600)
