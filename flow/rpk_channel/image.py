import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef"]
options.lefdef_config.read_lef_with_def = False

# LAYOUT
view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# CELLS BY MODULE
# The cell instances are replaced by plain boxes, one layer for each module, so the picture shows where
# each unit was placed.
top.clear_insts()
palette = [0x4a8cc2, 0xe07b39, 0x5aa05a, 0xc94f7c, 0x8c6bb1, 0xd4b32a, 0x3fb8b0, 0x9c7a54, 0x6f8fa0, 0xb03a2e]
module_layers = {}
scale = layout.dbu
with open(cells_file) as cells:
    for line in cells:
        module, x0, y0, x1, y1 = line.split()
        if module not in module_layers:
            module_layers[module] = layout.layer(pya.LayerInfo(100 + len(module_layers), 0, module))
        top.shapes(module_layers[module]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

# LAYERS
view.clear_layers()
legend = []
for index, module in enumerate(sorted(module_layers, key=lambda name: (name != "rpk_channel", name))):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = module_layers[module]
    node.name = module
    color = 0xb8b8b8 if module == "rpk_channel" else palette[index % len(palette)]
    legend.append(f"{module} #{color:06x}")
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for name, color in (("TopMetal1", 0xd04030), ("Metal3.PIN", 0x202020), ("Metal4.PIN", 0x202020)):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            node = pya.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 1 if name == "TopMetal1" else 0
            node.width = 2
            view.insert_layer(view.end_layers(), node)

view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image_file, 1200, 1200)
print("image:", ", ".join(legend), "->", image_file)
