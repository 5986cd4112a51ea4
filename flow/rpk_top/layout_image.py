import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_image.py DEF PNG LEF...
def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# LAYOUT
options = db.LoadLayoutOptions()
# The reader looks for relative LEF paths beside the DEF.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell and macro outlines in grey, fences in orange.
colours = {
    "OUTLINE": (0x404040, 1),
    "REGIONS": (0xff8000, 1),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    key = properties.source_name if properties.source_name in colours else None
    if key is None:
        properties.visible = False
    else:
        colour, pattern = colours[key]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.transparent = True
        properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
