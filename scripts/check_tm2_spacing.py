#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# TM2.bR as the requirements state it, in um
WIDE_LINE = 5.0
PARALLEL_RUN = 50.0
SPACING = 5.0

# Neighbours are searched this far out, so that the closest one is reported even when it is legal.
SEARCH = 20.0

LAYER_NAME = "TopMetal2.drawing"


def kit_layer():
    root = os.environ.get("PDK_ROOT")
    if not root:
        return None, "PDK_ROOT is not set"
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        return None, f"no layer properties file at {path}"
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if entry.findtext("name") == LAYER_NAME:
            source = entry.findtext("source", "")
            layer, _, datatype = source.partition("/")
            if layer.isdigit() and datatype.isdigit():
                return (int(layer), int(datatype)), path
            return None, f"{LAYER_NAME} has the source '{source}' in {path}"
    return None, f"{LAYER_NAME} is not in {path}"


def overlap(first, second):
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
    elif first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
    else:
        return None
    return max(0, high - low)


def measure(path, layer):
    if not os.path.isfile(path):
        return False, f"no GDS at {path}"
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return False, f"{path} has {len(tops)} top cells"
    top = tops[0]
    units = 1.0 / layout.dbu

    # Shapes and their wide parts
    index = layout.find_layer(*layer)
    lines = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    lines.merge()
    half = round(WIDE_LINE / 2 * units)
    wide = lines.sized(-half).sized(half) & lines
    summary = (f"{path}: {lines.count()} TopMetal2 polygons on {layer[0]}/{layer[1]}, "
               f"{wide.count()} parts wider than {WIDE_LINE:g} um")
    if wide.is_empty():
        return True, summary + ", so no spacing applies"

    # Neighbours facing a wide part
    # Shielding stays off, because each wide part lies on its own line, which would hide every neighbour.
    pairs = lines.separation_check(wide, round(SEARCH * units), False, db.Metrics.Projection, None, None, None, False)
    runs = []
    oblique = 0
    for pair in pairs.each():
        run = overlap(pair.first, pair.second)
        if run is None:
            oblique += 1
            continue
        if run > PARALLEL_RUN * units:
            runs.append((pair.distance() / units, run / units, pair.first.p1))
    if oblique:
        return False, summary + f", {oblique} edge pairs that are not both horizontal or both vertical, which this measurement does not judge"
    if not runs:
        return True, summary + f", none has a neighbour within {SEARCH:g} um over more than {PARALLEL_RUN:g} um"
    runs.sort(key=lambda item: item[0])
    close = [item for item in runs if item[0] < SPACING]
    spacing, run, point = runs[0]
    detail = (summary + f", closest neighbour over more than {PARALLEL_RUN:g} um at {spacing:.3f} um "
              f"(run {run:.1f} um at {point.x / units:.2f}, {point.y / units:.2f}), limit {SPACING:g} um")
    if close:
        detail += f", {len(close)} edge pairs closer"
    return not close, detail


def write_sample(path, kind, layer):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_sample")
    shapes = top.shapes(layout.layer(*layer))
    units = 1000

    def line(x, y, width, length):
        shapes.insert(db.Box(round(x * units), round(y * units), round((x + length) * units), round((y + width) * units)))

    if kind == "bad":
        line(0, 0, 6, 60)
        line(0, 9, 6, 60)
    else:
        # Legal neighbours of a wide line: 5 um apart over 60 um, 3 um apart over 40 um, and two 5 um lines
        # 3 um apart over 60 um.
        line(0, 0, 6, 60)
        line(0, 11, 6, 60)
        line(100, 0, 6, 40)
        line(100, 9, 6, 40)
        line(200, 0, 5, 60)
        line(200, 8, 5, 60)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="*")
    parser.add_argument("--sample", nargs=2, metavar=("KIND", "GDS"), help="write a bad or legal sample and stop")
    arguments = parser.parse_args()

    layer, source = kit_layer()
    if layer is None:
        print(f"FAIL tm2_spacing: {source}")
        return 1

    if arguments.sample:
        kind, path = arguments.sample
        if kind not in ("bad", "legal"):
            parser.error("the sample is bad or legal")
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        write_sample(path, kind, layer)
        print(f"wrote the {kind} sample {path}")
        return 0

    if not arguments.gds:
        print("FAIL tm2_spacing: no GDS given")
        return 1
    print(f"TopMetal2 is {layer[0]}/{layer[1]} in {source}")
    failed = 0
    for path in arguments.gds:
        try:
            ok, detail = measure(path, layer)
        except RuntimeError as error:
            ok, detail = False, f"{path}: {error}"
        print(f"{'PASS' if ok else 'FAIL'} tm2_spacing: {detail}")
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
