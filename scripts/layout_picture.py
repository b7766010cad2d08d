import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64"]

# LEF VIEWS
options = db.LoadLayoutOptions()
lefs = [os.path.join(PLATFORM, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(PLATFORM, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(PLATFORM, name + ".lef") for name in MACROS]
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

# RENDER
def_file, png_file = sys.argv[1], sys.argv[2]
hidden = sys.argv[3].split(",") if len(sys.argv) > 3 else ["M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Power straps above M4 hide the cells, so by default only the lower layers are
# drawn. A routed block is drawn without the M8 and M9 mesh instead.
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if hasattr(props, "source_name") else props.name
    if any(tag in props.source for tag in hidden):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 900, 720)
