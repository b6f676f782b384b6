#!/usr/bin/env python3
"""Counts bag_top's own cells, without the partitions, in a synthesized netlist or a placed DEF."""

import argparse
import re
import sys
from collections import Counter

PARTITION = "bag_port"
TOP = "bag_top"

KINDS = [
    ("registers", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB)")),
    ("ties", re.compile(r"^TIE")),
    ("taps and fill", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.match(cell):
            return kind
    return "logic"


def netlist_modules(path):
    """Each module's instances by cell, and the top's port bits."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    port_bits = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        cells = Counter()
        bits = {"input": 0, "output": 0, "inout": 0}
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout)\b\s*(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
                names = [item for item in declaration.group(4).split(",") if item.strip()]
                bits[declaration.group(1)] += width * len(names)
                continue
            instance = re.match(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", statement, flags=re.S)
            if instance and instance.group(1) not in ("wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"):
                cells[instance.group(1)] += 1
        modules[name] = cells
        port_bits[name] = bits
    return modules, port_bits


def flatten(modules, name):
    total = Counter()
    for cell, count in modules[name].items():
        if cell in modules and cell != PARTITION:
            for leaf, leaf_count in flatten(modules, cell).items():
                total[leaf] += count * leaf_count
        else:
            total[cell] += count
    return total


def def_cells(path):
    cells = Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
            if match:
                cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="synthesized netlist (.v) or placed DEF (.def)")
    parser.add_argument("--planned", type=int, default=16000, help="planned cells of the top's own")
    arguments = parser.parse_args()

    switching_ports = None
    if arguments.design.endswith(".def"):
        cells = def_cells(arguments.design)
        source = "placed DEF"
    else:
        modules, port_bits = netlist_modules(arguments.design)
        if TOP not in modules:
            sys.exit(f"{arguments.design}: no module {TOP}")
        cells = flatten(modules, TOP)
        bits = port_bits[TOP]
        # layout buffers every port but the two clocks
        switching_ports = bits["input"] + bits["output"] + bits["inout"] - 2
        source = "synthesized netlist"

    partitions = cells.pop(PARTITION, 0)
    by_kind = Counter()
    for cell, count in cells.items():
        by_kind[kind_of(cell)] += count
    own = sum(count for kind, count in by_kind.items() if kind != "taps and fill")

    print(f"bag_top cells in the {source} {arguments.design}")
    print(f"  {'partitions (not counted)':<34}{partitions:>8}")
    for kind, _ in KINDS + [("logic", None)]:
        print(f"  {kind:<34}{by_kind[kind]:>8}")
    print(f"  {'own cells':<34}{own:>8}")
    if switching_ports is not None:
        print(f"  {'port buffers that layout adds':<34}{switching_ports:>8}")
        own += switching_ports
        print(f"  {'own cells with port buffers':<34}{own:>8}")
    print(f"  {'planned':<34}{arguments.planned:>8}")
    print(f"  {'against plan':<34}{100.0 * (own - arguments.planned) / arguments.planned:>+7.1f}%")


if __name__ == "__main__":
    main()
