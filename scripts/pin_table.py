#!/usr/bin/env python3
"""Pin tables of both levels from their final layouts, and the check that holds them to each other."""

import argparse
import csv
import io
import pathlib
import re
import sys
import textwrap

ROOT = pathlib.Path(__file__).resolve().parent.parent

# the partition's table comes from its abstract, since that is what the top places
LEVELS = {
    "bag_top": {"def": "build/bag_top/final.def", "lef": None, "table": "doc/pins_bag_top.rst"},
    "bag_port": {"def": "build/bag_port/final.def", "lef": "build/bag_port/bag_port.lef",
                 "table": "doc/pins_bag_port.rst"},
}

EDGES = ("south", "west", "north", "east")
SECTIONS = ("Ingress", "Egress", "Ring and slot timing", "Scan", "Clocks and resets", "Other signals")
SIGNAL_HEADER = ["Signal", "Bits", "Edge", "Layer", "Width", "First x", "First y", "Last x", "Last y", "Pitch",
                 "Order"]
SUPPLY_HEADER = ["Supply", "Layer", "Straps", "Width", "First x", "First y", "Last x", "Last y", "Pitch"]

# the rules of the pin plan
PLANNED_EDGE = (
    (re.compile(r"ig\d*_"), "south", "ingress"),
    (re.compile(r"eg\d*_"), "north", "egress"),
    (re.compile(r"(ring|ts|slot)_"), "west", "ring and slot timing"),
)
PORT_GROUPS = re.compile(r"(ig|eg)(\d*)_")


class Pin:
    def __init__(self, name, direction, use, shapes):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = sorted(shapes)
        self.supply = use in ("POWER", "GROUND")
        self.edge = self.order = None


# DEF and LEF readers, every coordinate in database units (nm)

def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    text = pathlib.Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if scale != 1000:
        raise SystemExit(f"{path}: {scale} units per micron, expected 1000")
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry):
            rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if rects and not place:
                raise SystemExit(f"{path}: pin {name} has a shape but no placement")
            for layer, *corners in rects:
                x1, y1, x2, y2 = (int(value) for value in corners)
                a = transform(place.group(3), x1, y1)
                b = transform(place.group(3), x2, y2)
                px, py = int(place.group(1)), int(place.group(2))
                shapes.append((layer, px + min(a[0], b[0]), py + min(a[1], b[1]),
                               px + max(a[0], b[0]), py + max(a[1], b[1])))
        pins[name] = Pin(name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"{path}: PINS says {section.group(1)}, found {len(pins)}")
    return die, pins


def read_lef(path, macro):
    text = pathlib.Path(path).read_text()
    body = re.search(r"\nMACRO " + re.escape(macro) + r"\b(.*?)\nEND " + re.escape(macro) + r"\b", text, re.S)
    if not body:
        raise SystemExit(f"{path}: no MACRO {macro}")
    body = body.group(1)
    to_nm = lambda value: round(float(value) * 1000)
    width, height = re.search(r"\bSIZE (\S+) BY (\S+) ;", body).groups()
    die = [0, 0, to_nm(width), to_nm(height)]
    pins = {}
    for name, block in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", body, re.S):
        direction = re.search(r"\bDIRECTION (\w+) ;", block)
        use = re.search(r"\bUSE (\w+) ;", block)
        shapes = []
        layer = None
        for token in re.finditer(r"\bLAYER (\S+) ;|\bRECT\s+(\S+) (\S+) (\S+) (\S+) ;", block):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, *(to_nm(value) for value in token.groups()[1:])))
        pins[name] = Pin(name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    return die, pins


# edges and order

def bounds(pin):
    return (min(shape[1] for shape in pin.shapes), min(shape[2] for shape in pin.shapes),
            max(shape[3] for shape in pin.shapes), max(shape[4] for shape in pin.shapes))


def centre2(pin):
    """Doubled centre, so that half nanometres stay integers."""
    x1, y1, x2, y2 = bounds(pin)
    return x1 + x2, y1 + y2


def width(pin):
    x1, y1, x2, y2 = bounds(pin)
    return x2 - x1 if pin.edge in ("south", "north", "inside") else y2 - y1


def layers(pin):
    return "/".join(sorted({shape[0] for shape in pin.shapes}))


def place_on_edges(die, pins):
    along = {edge: [] for edge in EDGES + ("inside",)}
    for pin in pins.values():
        if pin.supply:
            continue
        x1, y1, x2, y2 = bounds(pin)
        touching = [edge for edge, hit in zip(EDGES, (y1 <= die[1], x1 <= die[0], y2 >= die[3], x2 >= die[2])) if hit]
        pin.edge = touching[0] if len(touching) == 1 else "inside"
        along[pin.edge].append(pin)
    # west to east on south and north, south to north on west and east
    for edge, members in along.items():
        axis = 1 if edge in ("west", "east") else 0
        members.sort(key=lambda pin: (centre2(pin)[axis], pin.name))
        for index, pin in enumerate(members, 1):
            pin.order = index
    return along


# tables

def split_name(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def section_of(base):
    if re.match(r"ig\d*_", base):
        return "Ingress"
    if re.match(r"eg\d*_", base):
        return "Egress"
    if re.match(r"(ring|ts|slot)_", base):
        return "Ring and slot timing"
    if base.startswith("scan_"):
        return "Scan"
    if re.match(r"(clk|rst)_", base) or "reset" in base:
        return "Clocks and resets"
    return "Other signals"


def micron(doubled):
    value = doubled / 2000
    return f"{value:.4f}" if doubled % 2 else f"{value:.3f}"


def runs(items, step_of):
    """Cut a sequence into runs with one constant step between neighbours."""
    result = []
    for item in items:
        if result:
            run = result[-1]
            step = step_of(run[-1], item)
            if step is not None and (len(run) == 1 or step == step_of(run[-2], run[-1])):
                run.append(item)
                continue
        result.append([item])
    return result


def signal_rows(pins):
    buses = {}
    for pin in pins.values():
        if not pin.supply:
            base, bit = split_name(pin.name)
            buses.setdefault(base, []).append((bit, pin))

    def step(first, second):
        (bit_a, a), (bit_b, b) = first, second
        if bit_a is None or bit_b != bit_a + 1 or abs(b.order - a.order) != 1:
            return None
        if (a.edge, layers(a), width(a)) != (b.edge, layers(b), width(b)):
            return None
        (xa, ya), (xb, yb) = centre2(a), centre2(b)
        return xb - xa, yb - ya, b.order - a.order

    rows = {section: [] for section in SECTIONS}
    for base, bits in buses.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        port = PORT_GROUPS.match(base)
        for run in runs(bits, step):
            first, last = run[0][1], run[-1][1]
            (fx, fy), (lx, ly) = centre2(first), centre2(last)
            pitch = ""
            if len(run) > 1:
                dx, dy = (lx - fx) // (len(run) - 1), (ly - fy) // (len(run) - 1)
                pitch = micron(abs(dx) + abs(dy))
            if run[0][0] is None:
                bit_range = ""
            elif len(run) == 1:
                bit_range = str(run[0][0])
            else:
                bit_range = f"{run[0][0]}-{run[-1][0]}"
            order = str(first.order) if len(run) == 1 else f"{first.order}-{last.order}"
            key = (int(port.group(2) or 0) if port else 0, EDGES.index(first.edge) if first.edge in EDGES else 4,
                   min(pin.order for _, pin in bits), run[0][0] or 0)
            last_x, last_y = (micron(lx), micron(ly)) if len(run) > 1 else ("", "")
            rows[section_of(base)].append((key, [base, bit_range, first.edge, layers(first), micron(2 * width(first)),
                                                 micron(fx), micron(fy), last_x, last_y, pitch, order]))
    return {section: [row for _, row in sorted(found)] for section, found in rows.items() if found}


def supply_rows(pins):
    rows = []
    for pin in sorted((pin for pin in pins.values() if pin.supply), key=lambda pin: pin.name):
        straps = []
        for layer, x1, y1, x2, y2 in pin.shapes:
            vertical = y2 - y1 > x2 - x1
            straps.append((layer, vertical, x2 - x1 if vertical else y2 - y1, x1 + x2, y1 + y2))
        straps.sort(key=lambda strap: (strap[0], not strap[1], strap[3] if strap[1] else strap[4]))

        def step(a, b):
            if a[:3] != b[:3]:
                return None
            return b[3] - a[3], b[4] - a[4]

        for run in runs(straps, step):
            first, last = run[0], run[-1]
            pitch = micron(abs(last[3] - first[3] + last[4] - first[4]) // (len(run) - 1)) if len(run) > 1 else ""
            rows.append([pin.name, first[0], str(len(run)), micron(2 * first[2]), micron(first[3]), micron(first[4]),
                         micron(last[3]), micron(last[4]), pitch])
    return rows


def csv_table(header, rows):
    stream = io.StringIO()
    writer = csv.writer(stream, lineterminator="\n")
    for row in [header] + rows:
        writer.writerow(row)
    return ".. csv-table::\n   :header-rows: 1\n\n" + "".join(f"   {line}\n" for line in stream.getvalue().splitlines())


def paragraph(text):
    return textwrap.fill(text, 112) + "\n\n"


def write_table(level, source, die, pins, table):
    out = [f".. Generated by scripts/pin_table.py (make pins) from {source}. Do not edit.\n\n"]
    title = f"Pins of ``{level}``"
    out.append(f"{title}\n{'=' * len(title)}\n\n")
    out.append(paragraph(f"The die is {micron(2 * (die[2] - die[0]))} by {micron(2 * (die[3] - die[1]))} um. "
                         "Each row is one pin, or a run of bits of a bus that sit next to each other along one "
                         "edge at one pitch, from its lowest bit to its highest. Positions are the centres of the "
                         "pin shapes in um from the lower left corner of the die, and the width is the size of the "
                         "shape along its edge. Order counts the signal pins of an edge from 1, west to east on "
                         "the south and north edges and south to north on the west and east edges, so a run whose "
                         "order falls (8-1) has its lowest bit last."))
    if level == "bag_port":
        out.append(paragraph("The shapes are those of the partition's abstract, which the top places. The check "
                             "(``make pins_check``) also holds the abstract to the partition's final DEF."))
    for section, rows in signal_rows(pins).items():
        out.append(f"{section}\n{'-' * len(section)}\n\n{csv_table(SIGNAL_HEADER, rows)}\n")
    supply = supply_rows(pins)
    if supply:
        out.append("Supply\n------\n\n" + paragraph("The supply pins are straps over the die. Each row is a "
                                                      "run of straps at one pitch, from west to east or from "
                                                      "south to north.") + csv_table(SUPPLY_HEADER, supply))
    pathlib.Path(table).write_text("".join(out).rstrip("\n") + "\n")


# check

def read_table(path):
    signals, supplies = [], []
    lines = pathlib.Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        if lines[index].startswith(".. csv-table::"):
            index += 1
            while index < len(lines) and lines[index].strip().startswith(":"):
                index += 1
            block = []
            while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
                if lines[index].strip():
                    block.append(lines[index][3:])
                elif block:
                    break
                index += 1
            rows = list(csv.reader(block))
            if rows and rows[0] == SIGNAL_HEADER:
                signals += rows[1:]
            elif rows and rows[0] == SUPPLY_HEADER:
                supplies += rows[1:]
            else:
                raise SystemExit(f"{path}: a table with an unknown header {rows[:1]}")
        index += 1
    return signals, supplies


def doubled(text):
    return round(float(text) * 2000)


def spread(first, last, count, index):
    """Offset of item index of count from first towards last, or None where it falls between nanometres."""
    if count == 1:
        return 0
    total = (last - first) * index
    return total // (count - 1) if total % (count - 1) == 0 else None


def expand(signals):
    expected = {}
    for row in signals:
        if len(row) != len(SIGNAL_HEADER) or not re.fullmatch(r"\d+(-\d+)?", row[-1]):
            raise SystemExit(f"a table row that cannot be read: {','.join(row)}")
        base, bit_range, edge, layer, size, fx, fy, lx, ly, _, order = row
        lx, ly = lx or fx, ly or fy
        if bit_range:
            low, _, high = bit_range.partition("-")
            bits = list(range(int(low), int(high or low) + 1))
        else:
            bits = [None]
        orders = [int(value) for value in order.split("-")]
        start, end = orders[0], orders[-1]
        for index, bit in enumerate(bits):
            name = base if bit is None else f"{base}[{bit}]"
            step = [spread(doubled(a), doubled(b), len(bits), index) for a, b in ((fx, lx), (fy, ly))]
            x = None if step[0] is None else doubled(fx) + step[0]
            y = None if step[1] is None else doubled(fy) + step[1]
            rank = spread(start, end, len(bits), index)
            expected.setdefault(name, []).append((edge, layer, doubled(size),
                                                  x, y, None if rank is None else start + rank))
    return expected


def report(problems, heading, names, limit=12):
    if names:
        shown = ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")
        problems.append(f"{heading} ({len(names)}): {shown}")


def check_level(level, source, die, pins, table):
    problems = []
    signals, supplies = read_table(ROOT / table)
    expected = expand(signals)
    actual = {pin.name: (pin.edge, layers(pin), 2 * width(pin), *centre2(pin), pin.order)
              for pin in pins.values() if not pin.supply}
    report(problems, f"in {table} more than once", sorted(name for name, rows in expected.items() if len(rows) > 1))
    report(problems, f"in {source} but not in {table}", sorted(set(actual) - set(expected)))
    report(problems, f"in {table} but not in {source}", sorted(set(expected) - set(actual)))
    fields = ("edge", "layer", "width", "x", "y", "order")
    differing, renumbered = [], []
    for name in sorted(set(actual) & set(expected)):
        given = expected[name][0]
        changed = [field for field, a, b in zip(fields, given, actual[name]) if a != b]
        if changed == ["order"]:
            renumbered.append(name)
        elif changed:
            differing.append(f"{name} ({', '.join(changed)})")
    report(problems, f"placed otherwise in {source} than in {table}", differing)
    report(problems, "in place but at another order along the edge", renumbered, limit=4)
    written = supply_rows(pins)
    changed = {row[0] for row in supplies if row not in written} | {row[0] for row in written if row not in supplies}
    report(problems, f"supply straps that differ between {source} and {table}", sorted(changed))

    # edges of the pin plan
    for pattern, edge, group in PLANNED_EDGE:
        wrong = [f"{name} ({pin.edge})" for name, pin in sorted(pins.items())
                 if not pin.supply and pattern.match(name) and pin.edge != edge]
        report(problems, f"{group} pins off the {edge} edge", wrong)

    # each port's pins together and in port order along the edge
    along = {}
    for pin in pins.values():
        if not pin.supply:
            along.setdefault(pin.edge, []).append(pin)
    for edge, members in along.items():
        members.sort(key=lambda pin: pin.order)
        spans = {}
        for pin in members:
            found = PORT_GROUPS.match(pin.name)
            if found:
                key = (found.group(1), int(found.group(2) or 0), found.group(1) + found.group(2))
                low, high = spans.get(key, (pin.order, pin.order))
                spans[key] = (min(low, pin.order), max(high, pin.order))
        for (kind, port, prefix), (low, high) in sorted(spans.items()):
            intruders = [pin.name for pin in members[low - 1:high] if not pin.name.startswith(prefix + "_")]
            report(problems, f"pins among those of {prefix} on the {edge} edge", intruders)
        for kind in ("ig", "eg"):
            ports = sorted((low, port, prefix) for (group, port, prefix), (low, _) in spans.items() if group == kind)
            if [port for _, port, _ in ports] != sorted(port for _, port, _ in ports):
                problems.append(f"ports out of port order on the {edge} edge, west to east: "
                                + " ".join(prefix for _, _, prefix in ports))
    return problems


def check_abstract(lef, def_path, lef_die, lef_pins, def_die, def_pins):
    problems = []
    if lef_die[2:] != [def_die[2] - def_die[0], def_die[3] - def_die[1]]:
        problems.append(f"{lef} is {lef_die[2:]} nm, {def_path} {def_die}")
    report(problems, f"in {def_path} but not in {lef}", sorted(set(def_pins) - set(lef_pins)))
    report(problems, f"in {lef} but not in {def_path}", sorted(set(lef_pins) - set(def_pins)))
    differing = [name for name in sorted(set(def_pins) & set(lef_pins))
                 if def_pins[name].shapes != lef_pins[name].shapes
                 or def_pins[name].direction != lef_pins[name].direction]
    report(problems, f"shapes or directions differ between {lef} and {def_path}", differing)
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the committed tables with the layouts")
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef")
    parser.add_argument("--table")
    arguments = parser.parse_args()
    levels = arguments.level or list(LEVELS)
    if (arguments.def_path or arguments.lef or arguments.table) and len(levels) != 1:
        parser.error("--def, --lef and --table need exactly one --level")

    failed = False
    for level in levels:
        paths = dict(LEVELS[level])
        paths.update({key: value for key, value in (("def", arguments.def_path), ("lef", arguments.lef),
                                                      ("table", arguments.table)) if value})
        for key in ("def", "lef") + (("table",) if arguments.check else ()):
            if paths[key] and not (ROOT / paths[key]).is_file():
                print(f"{level}: {paths[key]} is missing, nothing {'checked' if arguments.check else 'written'}")
                failed = True
                break
        else:
            def_die, def_pins = read_def(ROOT / paths["def"])
            die, pins, source = def_die, def_pins, paths["def"]
            if paths["lef"]:
                die, pins = read_lef(ROOT / paths["lef"], level)
                source = paths["lef"]
            place_on_edges(die, pins)
            if not arguments.check:
                write_table(level, source, die, pins, ROOT / paths["table"])
                print(f"{level}: {len(pins)} pins from {source} into {paths['table']}")
                continue
            problems = check_level(level, source, die, pins, paths["table"])
            if paths["lef"]:
                problems += check_abstract(paths["lef"], paths["def"], die, pins, def_die, def_pins)
            for problem in problems:
                print(f"{level}: {problem}")
            if problems:
                failed = True
                print(f"{level}: FAIL, {paths['table']} and {source} differ or break the pin plan")
            else:
                print(f"{level}: pass, {len(pins)} pins of {source} match {paths['table']} and the pin plan")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
