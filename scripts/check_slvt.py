#!/usr/bin/env python3
"""Holds the share of SLVT cells at each level to the limit."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(?:L|R|SL|SRAM)$")
SLVT = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL = re.compile(r"(?:FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_")


class Unreadable(Exception):
    pass


def masters_of_def(path):
    with open(path) as text:
        content = text.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", content, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S)
    if design is None or section is None:
        raise Unreadable("%s has no DESIGN or COMPONENTS" % path)
    return design.group(1), Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def masters_of_netlist(path):
    """Cell masters of a netlist, with each module counted once for every instance of it under the top."""
    with open(path) as text:
        content = text.read()
    modules = {name: Counter(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", body, re.M))
               for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", content, re.M | re.S)}
    used = {master for masters in modules.values() for master in masters if master in modules}
    tops = [name for name in modules if name not in used]
    if not tops:
        raise Unreadable("%s has no top module" % path)

    def flatten(name):
        cells = Counter()
        for master, number in modules[name].items():
            for leaf, copies in (flatten(master) if master in modules else {master: 1}).items():
                cells[leaf] += number * copies
        return cells

    return tops[-1], flatten(tops[-1])


def count(masters):
    cells = Counter()
    for master, number in masters.items():
        if not STANDARD_CELL.match(master):
            continue
        kind = "physical" if PHYSICAL.match(master) else "logic"
        cells[kind] += number
        if SLVT.search(master):
            cells[kind + "_slvt"] += number
    return cells


def share(slvt, total):
    return 100.0 * slvt / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layouts", action="append", help="placed or routed DEF, once for each level")
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist, once for each level")
    arguments = parser.parse_args()
    layouts = arguments.layouts
    if layouts is None and not arguments.netlist:
        layouts = ["build/bag_port/final.def", "build/bag_top/final.def"]

    levels = []
    failures = []
    for path, reader in [(path, masters_of_def) for path in layouts or []] + \
                        [(path, masters_of_netlist) for path in arguments.netlist]:
        try:
            name, masters = reader(path)
        except (OSError, Unreadable, UnicodeDecodeError) as error:
            failures.append("cannot read %s: %s" % (path, error))
            continue
        levels.append((name, path, masters, count(masters)))

    # a level that holds others counts their cells once for each instance
    first = {}
    for name, _, _, cells in levels:
        first.setdefault(name, cells)
    rows = [(name, path, cells) for name, path, _, cells in levels]
    for name, path, masters, cells in levels:
        total = Counter(cells)
        for master, number in masters.items():
            if master in first and master != name:
                for key, value in first[master].items():
                    total[key] += number * value
        if total != cells:
            rows.append(("%s with partitions" % name, path, total))

    print("%-24s %8s %7s %7s   %9s %7s %7s  %s" % (
        "level", "cells", "SLVT", "share", "all cells", "SLVT", "share", "file"))
    for name, path, cells in rows:
        logic, slvt = cells["logic"], cells["logic_slvt"]
        everything, every_slvt = logic + cells["physical"], slvt + cells["physical_slvt"]
        print("%-24s %8d %7d %6.1f%%   %9d %7d %6.1f%%  %s" % (
            name, logic, slvt, share(slvt, logic), everything, every_slvt, share(every_slvt, everything), path))
        if logic == 0:
            failures.append("%s has no standard cells" % name)
        elif share(slvt, logic) > LIMIT_PCT:
            failures.append("%s: SLVT is %.1f%% of %d cells, over %.0f%%" % (name, share(slvt, logic), logic, LIMIT_PCT))
    print("Cells are standard cells without fill, decap and tap cells, and the limit of %.0f%% applies to them. "
          "All cells adds those three. Macros and partitions are not counted as cells." % LIMIT_PCT)

    for failure in failures:
        print("FAIL " + failure)
    print("SLVT check: %s" % ("FAIL" if failures or not rows else "PASS"))
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
