#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


# A cell counts as drawn when it or a cell below it holds a shape. An empty macro is what a stream without the
# macro's layout leaves behind.
def drawn(layout, cell):
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            if not child.shapes(layer).is_empty():
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--size", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("CELL", "COUNT"))
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"read_gds: {arguments.gds} has top cells {tops}, expected {arguments.top}")
        return 1
    top = layout.cell(arguments.top)
    box = top.dbbox()
    if abs(box.width() - arguments.size[0]) > 0.01 or abs(box.height() - arguments.size[1]) > 0.01:
        faults.append(f"outline {box.width():.3f} x {box.height():.3f} um, expected "
                      f"{arguments.size[0]:.3f} x {arguments.size[1]:.3f}")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + (instance.na * instance.nb if instance.is_regular_array() else 1)
    macros = []
    for name, count in arguments.macro:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        if placed.get(name, 0) != int(count):
            faults.append(f"{name} placed {placed.get(name, 0)} times, expected {count}")
        if not drawn(layout, cell):
            faults.append(f"{name} holds no shapes")
        macros.append(f"{name} x{placed.get(name, 0)} ({cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um)")
    layers = sum(1 for layer in layout.layer_indexes() if not top.bbox_per_layer(layer).empty())
    print(f"gds {arguments.gds.split('/')[-1]}: top cell {arguments.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {layers} layers drawn"
          + (f", {', '.join(macros)}" if macros else "")
          + (f": FAIL, {'; '.join(faults)}" if faults else ""))
    return 1 if faults else 0


sys.exit(main())
