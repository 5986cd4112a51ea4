import sys

import pya

# LAYOUT
view = pya.LayoutView()
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()

# ROUTING LAYERS
# Only the routing layers and TopMetal1 are drawn, with the macros one level deep, so the picture shows how the
# top's wires spread over the field and the cluster.
view.clear_layers()
legend = []
for name, number, color in (
    ("Metal2", 10, 0x3a7bd5),
    ("Metal3", 30, 0x2ca25f),
    ("Metal4", 50, 0xe6a400),
    ("Metal5", 67, 0x8e44ad),
    ("TopMetal1", 126, 0xc0392b),
):
    index = layout.find_layer(number, 0)
    if index is None:
        print(f"image: layer {name} ({number}/0) is missing")
        sys.exit(1)
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if name == "TopMetal1" else 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
    legend.append(f"{name} #{color:06x}")

view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image_file, 1600, 1000)
print("image:", ", ".join(legend), "->", image_file)
