import sys

import klayout.db as db
import klayout.lay as lay

# usage: unit_image.py LISTING PNG DATABASE_NAME
listing_file, png_file, database_name = sys.argv[1:4]

# UNITS
# Legend order, label and colour of each unit. The neutral greys are kept for cells outside the units.
units = {
    "band_align": ("band alignment", 0x17BECF),
    "packer": ("packer", 0x1F5FB4),
    "bank_xbar": ("bank crossbar", 0xFF7F0E),
    "bank": ("bank units", 0x2CA02C),
    "record_buffer": ("record buffer", 0xBCBD22),
    "read_engine": ("read engine", 0x9467BD),
    "registers": ("register block", 0x8C564B),
    "snapshot": ("snapshot stations", 0xE377C2),
    "reset_sync": ("reset synchronizers", 0x00205F),
    "clock": ("clock cells", 0xD62728),
    "tree": ("reset, field and pin trees", 0x666666),
    "other": ("other cells", 0xA6A6A6),
}

# LISTING
die = None
cells = {unit: [] for unit in units}
partitions = []
srams = []
with open(listing_file) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "cell" and fields[1] in units:
            cells[fields[1]].append(db.DBox(*map(float, fields[2:6])))
        elif fields[0] in ("partition", "sram"):
            box = (db.DBox(*map(float, fields[1:5])), fields[5])
            (partitions if fields[0] == "partition" else srams).append(box)
        else:
            sys.exit(f"unit_image: unknown line in {listing_file}: {line.strip()}")
if die is None or len(partitions) != 4 or len(srams) != 16:
    sys.exit(f"unit_image: {listing_file} holds {len(partitions)} partitions and {len(srams)} SRAMs, expected 4 and 16")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rpk_top_units")


def add_text(layer, text, x, y, size, centred=False):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    if centred:
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
    top.shapes(layer).insert(label)


fills = {}
for unit, boxes in cells.items():
    fills[unit] = layout.layer(len(fills) + 1, 0)
    for box in boxes:
        top.shapes(fills[unit]).insert(box)

outlines = layout.layer(100, 0)
labels = layout.layer(101, 0)
frame_width = 6.0
for box in [die] + [box for box, name in partitions + srams]:
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    top.shapes(outlines).insert(db.DPath(corners, frame_width))

# PARTITION AND SRAM NAMES
for box, name in partitions:
    add_text(labels, name, box.center().x, box.center().y, 50.0, centred=True)
for box, name in srams:
    add_text(labels, name.split("/")[0] + (" even" if "even" in name else " odd"), box.left + 12.0, box.top - 40.0, 24.0)

# LEGEND
# Three rows of swatches under the die, each with its cell count. Each column is as wide as its longest entry,
# at 0.85 of the text size per character.
legend_size = 34.0
row_pitch = 2.2 * legend_size
swatch = db.DBox(0, 0, 2.0 * legend_size, 1.2 * legend_size)
entries = [(unit, f"{label} ({len(cells[unit]):,})") for unit, (label, colour) in units.items()]
x = die.left
for column in range(0, len(entries), 3):
    y = die.bottom - 0.6 * row_pitch
    for unit, text in entries[column:column + 3]:
        y -= row_pitch
        top.shapes(fills[unit]).insert(swatch.moved(db.DVector(x, y)))
        add_text(labels, text, x + 2.6 * legend_size, y, legend_size)
    x += 2.6 * legend_size + max(len(text) for unit, text in entries[column:column + 3]) * 0.85 * legend_size + 60.0
total = sum(len(boxes) for boxes in cells.values())
add_text(labels, f"rpk_top placed standard cells by unit ({total:,} cells), from {database_name}", die.left,
         die.bottom - 4.6 * row_pitch, legend_size)

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
layers = [(fills[unit], colour, colour) for unit, (label, colour) in units.items()]
layers += [(outlines, 0x202020, 0x202020), (labels, 0x000000, 0x000000)]
for layer, fill, frame in layers:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-point-mode", "false")
view.set_config("text-lazy-rendering", "false")
view.max_hier()
view.zoom_box(top.dbbox().enlarged(40.0))
view.save_image(png_file, 1600, 1000)
print("unit_image:", ", ".join(f"{units[unit][0]} {len(boxes)}" for unit, boxes in cells.items()), "->", png_file)
