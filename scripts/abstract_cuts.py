#!/usr/bin/env python3
"""Adds a hardened block's via cuts, where the top can route beside them, to its abstract as obstructions."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

# cut layer, its GDS layer and datatype, the metal layers below and above it
CUTS = [
    ("V1", 21, 0, "M1", "M2"),
    ("V2", 25, 0, "M2", "M3"),
    ("V3", 35, 0, "M3", "M4"),
    ("V4", 45, 0, "M4", "M5"),
    ("V5", 55, 0, "M5", "M6"),
    ("V6", 65, 0, "M6", "M7"),
]

# A cut of the block can meet one of the top's only where the top has metal within the larger cut
# spacing (45 nm) of it on both of its metal layers, so a cut whose surroundings lie within the
# abstract's obstruction on either layer is left out.
REACH_UM = 0.06


def obstructions(text, macro):
    """The abstract's obstruction rectangles of one macro, by layer, in microns."""
    body = re.search(r"^MACRO\s+" + re.escape(macro) + r"\b(.*?)^END\s+" + re.escape(macro) + r"\b", text, re.M | re.S)
    if body is None:
        raise SystemExit(f"abstract cuts: no macro {macro}")
    section = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body.group(1), re.M | re.S)
    if section is None:
        raise SystemExit(f"abstract cuts: macro {macro} has no OBS section")
    layers = {}
    layer = None
    for line in section.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None:
            layers[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            raise SystemExit(f"abstract cuts: unread line in OBS of {macro}: {line.strip()}")
    return layers, body.start(1) + section.end(1)


def microns(value, dbu):
    """A coordinate on the abstract's 1 nm grid."""
    nanometres = value * dbu * 1000
    if abs(nanometres - round(nanometres)) > 1e-6:
        raise SystemExit(f"abstract cuts: a cut edge at {value * dbu} um is off the 1 nm grid")
    return f"{round(nanometres) / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract as the layout tool wrote it")
    parser.add_argument("--gds", required=True, help="the block's layout")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.lef).read_text()
    layers, position = obstructions(text, arguments.macro)
    if any(name in layers for name, *_ in CUTS):
        raise SystemExit(f"abstract cuts: {arguments.lef} has cut obstructions already")

    layout = db.Layout()
    layout.read(arguments.gds)
    cells = [cell for cell in layout.top_cells() if cell.name == arguments.macro]
    if len(cells) != 1:
        raise SystemExit(f"abstract cuts: {arguments.gds} has no top cell {arguments.macro}")
    cell = cells[0]
    dbu = layout.dbu

    def region(rectangles):
        shapes = db.Region()
        for left, bottom, right, top in rectangles:
            shapes.insert(db.DBox(left, bottom, right, top).to_itype(dbu))
        return shapes.merged()

    added = []
    counts = []
    for name, layer, datatype, below, above in CUTS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            counts.append(f"{name} 0 of 0")
            continue
        cuts = db.Region(cell.begin_shapes_rec(index))
        cuts.merged_semantics = False
        reach = int(round(REACH_UM / dbu))
        surroundings = cuts.sized(reach)
        surroundings.merged_semantics = False
        open_surroundings = surroundings.not_inside(region(layers.get(below, []))).not_inside(region(layers.get(above, [])))
        open_surroundings.merged_semantics = False
        kept = open_surroundings.sized(-reach)
        counts.append(f"{name} {kept.count()} of {cuts.count()}")
        if kept.is_empty():
            continue
        added.append(f"    LAYER {name} ;")
        for box in sorted((polygon.bbox() for polygon in kept.each()), key=lambda box: (box.left, box.bottom)):
            added.append("     RECT  " + " ".join(microns(value, dbu) for value in
                                                   (box.left, box.bottom, box.right, box.top)) + " ;")

    result = text[:position] + "\n".join(added) + ("\n" if added else "") + text[position:]
    pathlib.Path(arguments.output).write_text(result)
    print(f"abstract cuts: {', '.join(counts)} cuts added as obstructions")


if __name__ == "__main__":
    main()
