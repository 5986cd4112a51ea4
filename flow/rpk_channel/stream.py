import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/"

# DEF WITH THE KIT'S LAYER MAP
# The LEF files are given by absolute path, because the technology file finds its own relative to the DEF's
# folder and a layout streamed without them loses its vias with only a warning.
technology = pya.Technology()
technology.load(platform + "sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "sg13g2.map"
options.lefdef_config.lef_files = [platform + "lef/sg13g2_tech.lef", platform + "lef/sg13g2_stdcell.lef"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)

# CELL LAYOUTS
# The cells from the DEF are only outlines and pins; they are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(platform + "gds/sg13g2_stdcell.gds")

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design_name)
output_top.copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    print(f"stream: {errors} faults, no GDS written")
    sys.exit(1)

# Timestamps are left out, so that the same database always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(gds_file, save_options)
print(f"stream: {output.cells()} cells -> {gds_file}")
