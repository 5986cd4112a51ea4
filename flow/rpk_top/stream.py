import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/"
sram_master = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# DEF WITH THE KIT'S LAYER MAP
# The LEF files are given by absolute path, because the technology file finds its own relative to the DEF's
# folder and a layout streamed without them loses its vias with only a warning.
technology = pya.Technology()
technology.load(platform + "sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "sg13g2.map"
options.lefdef_config.lef_files = [
    platform + "lef/sg13g2_tech.lef",
    platform + "lef/sg13g2_stdcell.lef",
    sram + "lef/" + sram_master + ".lef",
    os.path.abspath(channel_lef),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)

# CELL AND MACRO LAYOUTS
# The cells and macros from the DEF are only outlines and pins. They are emptied and filled from the kit's GDS,
# the SRAM's GDS and the partition's own GDS.
# The partition's GDS brings via cells of its own, which can share a name with the top's but not their shapes,
# so the top's via cells are renamed first. Its standard cells are the kit's, and overwrite the kit's copies.
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "rpk_top_" + cell.name
    elif cell.cell_index() != top.cell_index():
        cell.clear()
layout.read(platform + "gds/sg13g2_stdcell.gds")
layout.read(sram + "gds/" + sram_master + ".gds")
partition_options = pya.LoadLayoutOptions()
partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(channel_gds, partition_options)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design_name)
output_top.copy_tree(top)

# Every cell that the DEF places must have a layout. The SRAM's own layout holds a few empty edge cells of its
# bit-cell kit, which are left as they are.
errors = 0
for index in output_top.each_child_cell():
    cell = output.cell(index)
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
for cell in output.each_cell():
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
for name in (sram_master, "rpk_channel"):
    if output.cell(name) is None:
        print(f"stream: macro {name} is missing")
        errors += 1
if errors:
    print(f"stream: {errors} faults, no GDS written")
    sys.exit(1)

# Timestamps are left out, so that the same database always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(gds_file, save_options)
print(f"stream: {output.cells()} cells -> {gds_file}")
