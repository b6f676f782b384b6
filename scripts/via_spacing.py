#!/usr/bin/env python3
"""Measures the spacing between the cuts of each upper via layer over the whole die of a GDS."""

import argparse
import pathlib
import sys

import klayout.db as db
import numpy

# layer, GDS layer and datatype, and the least spacing (nm) between two cuts whose sides face each other
# and between two cuts that only see each other's corners, after the kit's design rule manual. V1 to V3
# keep only the figures that hold whatever the end caps and tracks (V1.S.1 and the least of V1.S.2 to
# V1.S.4, and alike for V2 and V3).
RULES = [
    ("V1", 21, 0, 18, 23),
    ("V2", 25, 0, 18, 23),
    ("V3", 35, 0, 18, 23),
    ("V4", 45, 0, 33, 33),
    ("V5", 55, 0, 33, 33),
    ("V6", 65, 0, 45, 45),
    ("V7", 75, 0, 45, 45),
]

# places printed for each layer
SHOWN = 20

# centre offsets of the neighbouring grid squares, each pair of squares once
NEIGHBOURS = [(0, 0), (1, -1), (1, 0), (1, 1), (0, 1)]


def cuts(layout, cell, layer, datatype):
    """Each cut of a layer as a box in database units, a cut drawn twice counted once."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return numpy.zeros((0, 4), dtype=numpy.int64), []
    boxes = []
    shapes = []
    shape = cell.begin_shapes_rec(index)
    while not shape.at_end():
        box = shape.shape().bbox().transformed(shape.trans())
        if not (shape.shape().is_box() or (shape.shape().is_polygon() and shape.shape().polygon.is_box())):
            shapes.append(box)
        boxes.append((box.left, box.bottom, box.right, box.top))
        shape.next()
    boxes = numpy.unique(numpy.array(boxes, dtype=numpy.int64).reshape(-1, 4), axis=0)
    return boxes, shapes


def close_pairs(boxes, facing, corner):
    """Index pairs of boxes closer than the rule, with their gap, and the number of pairs measured."""
    limit = max(facing, corner)
    size = int(max(numpy.max(boxes[:, 2] - boxes[:, 0]), numpy.max(boxes[:, 3] - boxes[:, 1])))
    step = size + limit
    x = (boxes[:, 0] + boxes[:, 2]) // 2 // step
    y = (boxes[:, 1] + boxes[:, 3]) // 2 // step
    span = int(y.max() - y.min()) + 3
    key = (x - x.min() + 1) * span + (y - y.min() + 1)
    order = numpy.argsort(key, kind="stable")
    sorted_key = key[order]
    found_first, found_second = [], []
    for dx, dy in NEIGHBOURS:
        target = key + dx * span + dy
        left = numpy.searchsorted(sorted_key, target, side="left")
        right = numpy.searchsorted(sorted_key, target, side="right")
        counts = right - left
        first = numpy.repeat(numpy.arange(len(boxes)), counts)
        starts = numpy.repeat(left, counts)
        offsets = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
        second = order[starts + offsets]
        if (dx, dy) == (0, 0):
            keep = second > first
            first, second = first[keep], second[keep]
        found_first.append(first)
        found_second.append(second)
    first = numpy.concatenate(found_first)
    second = numpy.concatenate(found_second)
    a, b = boxes[first], boxes[second]
    gap_x = numpy.maximum(0, numpy.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]))
    gap_y = numpy.maximum(0, numpy.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]))
    facing_pair = (gap_x == 0) | (gap_y == 0)
    gap = numpy.sqrt(gap_x * gap_x + gap_y * gap_y)
    close = numpy.where(facing_pair, gap < facing, gap < corner)
    return first[close], second[close], gap[close], facing_pair[close], len(first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", default=",".join(rule[0] for rule in RULES),
                        help="cut layers that the layout uses, each of which must hold cuts")
    parser.add_argument("--report", help="where to write the measured places")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.gds)
    if not path.is_file():
        sys.exit(f"via spacing: {path} not found")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"via spacing: {path} has {len(tops)} top cells")
    top = tops[0]
    unit_nm = layout.dbu * 1000.0

    lines = [f"via spacing of {path}, top cell {top.name}, whole die"]
    faults = 0
    wanted = arguments.layers.split(",")
    unknown = set(wanted) - {rule[0] for rule in RULES}
    if unknown:
        sys.exit(f"via spacing: no rule for {', '.join(sorted(unknown))}")
    for name, layer, datatype, facing_nm, corner_nm in RULES:
        if name not in wanted:
            lines.append(f"{name}: not measured, not among the layout's cut layers")
            continue
        boxes, shapes = cuts(layout, top, layer, datatype)
        if len(boxes) == 0:
            lines.append(f"{name}: no cut found on {layer}/{datatype}")
            faults += 1
            continue
        facing = facing_nm / unit_nm
        corner = corner_nm / unit_nm
        first, second, gaps, facing_pair, measured = close_pairs(boxes, facing, corner)
        gaps = gaps * unit_nm
        lines.append(f"{name}: {len(boxes)} cuts, {measured} neighbouring pairs measured, "
                     f"{int(numpy.sum(facing_pair))} facing closer than {facing_nm} nm, "
                     f"{int(numpy.sum(~facing_pair))} corners closer than {corner_nm} nm, "
                     f"{int(numpy.sum(gaps == 0))} touching or overlapping, {len(shapes)} not rectangular")
        for index in numpy.argsort(gaps, kind="stable")[:SHOWN]:
            a, b = boxes[first[index]], boxes[second[index]]
            centre = ((min(a[2], b[2]) + max(a[0], b[0])) / 2 * layout.dbu,
                      (min(a[3], b[3]) + max(a[1], b[1])) / 2 * layout.dbu)
            kind = "facing" if facing_pair[index] else "corner"
            lines.append(f"  {name} {kind} gap {gaps[index]:.1f} nm at ({centre[0]:.3f}, {centre[1]:.3f}) um")
        for box in shapes[:SHOWN]:
            lines.append(f"  {name} cut not rectangular at {box.to_dtype(layout.dbu)}")
        faults += len(first) + len(shapes)

    lines.append(f"via spacing: {'FAIL, ' + str(faults) + ' faults' if faults else 'pass'}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
