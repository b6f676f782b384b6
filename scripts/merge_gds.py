#!/usr/bin/env python3
"""Stream out a level: its routed DEF, with the kit's cell layouts and the hardened blocks' GDS in place of their abstracts."""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(path):
    with open(path) as lef:
        return {match.group(1) for match in re.finditer(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-empty", default=r"fakeregfile_.*",
                        help="macros that have no layout; each is streamed as a cell with no shapes "
                             "(regular expression)")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="hardened block whose own GDS replaces its abstract")
    args = parser.parse_args()
    blocks = dict(entry.split("=", 1) for entry in args.block)

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "fakeregfile_128x64.lef")] + [os.path.abspath(path) for path in args.lef]
    cell_gds = os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds")

    # The platform's technology gives the layer map, with pins on datatype 251 and labels on 2. Its LEF
    # paths count from the DEF's folder, so the LEF files are named here in full.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # Every macro is read from its LEF; one without a layout is emptied below, so that the GDS places it
    # as a cell with no shapes, which sign-off takes as a black box drawn from its abstract's pins.
    # The floorplan's placement keep-outs are left out of the stream.
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    cells.read(cell_gds)
    if cells.dbu != layout.dbu:
        sys.exit(f"merge_gds: {cell_gds} has a unit of {cells.dbu} um, the DEF {layout.dbu} um")

    # abstracts replaced by layouts
    macros = set().union(*(lef_macros(path) for path in lefs))
    allow_empty = re.compile(args.allow_empty)
    replaced, kept, missing = 0, [], []
    for cell in [layout.cell(index) for index in top.each_child_cell()]:
        if cell.name not in macros:
            continue
        if cells.has_cell(cell.name):
            cell.clear()
            cell.copy_tree(cells.cell(cell.name))
            replaced += 1
        elif allow_empty.fullmatch(cell.name):
            cell.clear()
            kept.append(cell.name)
        else:
            missing.append(cell.name)
    # Each hardened block is read into its cleared abstract. Its standard cells are the kit's, already
    # in place, so cells of the same name are overwritten rather than added to or renamed.
    for name, path in blocks.items():
        if name in missing:
            missing.remove(name)
        if not layout.has_cell(name):
            sys.exit(f"merge_gds: the DEF places no {name}")
        block = db.Layout()
        block.read(path)
        if block.dbu != layout.dbu or not block.has_cell(name):
            sys.exit(f"merge_gds: {path} has no cell {name} at {layout.dbu} um")
        layout.cell(name).clear()
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, block_options)
        replaced += 1
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")
    extra_tops = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if extra_tops:
        sys.exit(f"merge_gds: cells outside the top: {', '.join(cell.name for cell in extra_tops)}")

    layout.write(args.output)
    print(f"merge_gds: {replaced} cells from {os.path.basename(cell_gds)} and the blocks' GDS, "
          f"streamed with no shapes: {', '.join(sorted(kept)) or 'none'}, top cell {top.name}, wrote {args.output}")


if __name__ == "__main__":
    main()
