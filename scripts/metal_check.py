"""Gaps and bends in the routing metal of a whole layout."""

import argparse
import re
import sys

import klayout.db as db

GDS_NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DRAWING = 0
PIN = 251
SHOWN = 10


class Unreadable(Exception):
    pass


# Minimum spacing of each metal in the technology LEF
def read_rules(path, layers):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    rules = {}
    for layer in layers:
        match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path}: no layer {layer}")
        body = match.group(1)
        spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)
        if not spacing:
            raise Unreadable(f"{path}: layer {layer} has no plain SPACING")
        rules[layer] = float(spacing.group(1))
    return rules


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


# Drawing and pin shapes together, merged, flat. The flow's GDS carries
# net names as shape properties, and KLayout merges only shapes of equal
# properties, so we drop them first: kept, a supply pad and the via arrays
# on it stayed apart and read as a bend.
def metal(layout, top, layer):
    region = db.Region()
    for datatype in (DRAWING, PIN):
        index = layout.find_layer(GDS_NUMBERS[layer], datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.remove_properties()
    region.merge()
    return region


# Inner corners of a polygon that is no rectangle. KLayout keeps hulls
# clockwise and holes anticlockwise, so a left turn along either is an
# inner corner of the metal.
def inner_corners(polygon):
    corners = []
    contours = [list(polygon.each_point_hull())]
    contours += [list(polygon.each_point_hole(n)) for n in range(polygon.holes())]
    for points in contours:
        count = len(points)
        for index in range(count):
            before, here, after = points[index - 1], points[index], points[(index + 1) % count]
            cross = (here.x - before.x) * (after.y - here.y) - (here.y - before.y) * (after.x - here.x)
            if cross > 0:
                corners.append(here)
    return corners


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("lef", help="technology LEF")
    parser.add_argument("--top", help="top cell, when the layout has several")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    # The kit's deck has bend rules on M4 to M7 only. On M3 the supply
    # grid's vias leave shapes that are no rectangle in every row.
    parser.add_argument("--bend-layers", default="M4,M5,M6,M7")
    parser.add_argument("--report", help="every marker, one a line")
    arguments = parser.parse_args()

    layers = arguments.layers.split(",")
    bend_layers = arguments.bend_layers.split(",")
    unknown = [layer for layer in layers if layer not in GDS_NUMBERS]
    unchecked = [layer for layer in bend_layers if layer not in layers]
    try:
        if unknown:
            raise Unreadable(f"no GDS layer for {', '.join(unknown)}")
        if unchecked:
            raise Unreadable(f"bend layers {', '.join(unchecked)} are not among the layers read")
        rules = read_rules(arguments.lef, layers)
        layout, top = read_layout(arguments.gds, arguments.top)
    except Unreadable as error:
        print(f"FAIL metal check: unreadable input: {error}")
        return 2

    unit = layout.dbu
    markers = []
    empty = 0
    for layer in layers:
        spacing = rules[layer]
        region = metal(layout, top, layer)
        if region.is_empty():
            print(f"{layer}: no shapes")
            empty += 1
            continue

        # Gaps under the minimum spacing, between any two edges however
        # short, within a shape or between two
        gaps = region.space_check(round(spacing / unit), False, db.Metrics.Euclidian)
        for pair in gaps.each():
            box = pair.bbox()
            markers.append((layer, "gap", pair.distance() * unit, box.center().x * unit, box.center().y * unit))
        print(f"{layer}: {gaps.count()} gaps under {spacing * 1000:.0f} nm")

        # Shapes that are no rectangle
        if layer in bend_layers:
            bends = 0
            for polygon in region.each():
                if polygon.is_box():
                    continue
                bends += 1
                for corner in inner_corners(polygon):
                    markers.append((layer, "bend", 0.0, corner.x * unit, corner.y * unit))
            print(f"{layer}: {bends} shapes with bends")

    # A layout streamed without its metal would pass
    if empty == len(layers):
        print(f"FAIL metal check: unreadable input: no shapes on {', '.join(layers)} of {top.name}")
        return 2

    # A corner's gap comes as two edge pairs at one place
    markers = sorted(set((layer, kind, round(distance, 5), round(x, 4), round(y, 4))
                         for layer, kind, distance, x, y in markers))
    lines = []
    for layer, kind, distance, x, y in markers:
        if kind == "gap":
            lines.append(f"{layer} gap {distance * 1000:.1f} nm at ({x:.3f}, {y:.3f})")
        else:
            lines.append(f"{layer} bend at ({x:.3f}, {y:.3f})")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.writelines(line + "\n" for line in lines)
    for line in lines[:SHOWN]:
        print(line)
    if len(lines) > SHOWN:
        print(f"... and {len(lines) - SHOWN} more")
    verdict = "FAIL" if markers else "PASS"
    print(f"{verdict} metal check: {len(markers)} markers on {', '.join(layers)} of {top.name}")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
