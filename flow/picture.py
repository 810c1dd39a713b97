# -----------------------------------------------------------------------------
# picture.py : small PNG of a placed DEF for the run records
# -----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell and macro outlines, blockages and pins only; the macros' own metal
# would hide the placement.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name.upper() if properties.source_name else ""
    properties.visible = any(word in name for word in ("OUTLINE", "BLK", "BLOCKAGE", "PIN", "LABEL"))
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1000, 540)
