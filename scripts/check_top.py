#!/usr/bin/env python3
"""Holds the top's placed or routed layout to its floorplan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")

PARTITION = "bag_port"
PORTS = 8
CHANNEL_LIMIT = 12.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.1

# the outline frozen at RTL freeze
DIE = (0.0, 0.0, 664.2, 332.1)
CORE = (1.08, 1.08, 663.12, 331.02)
PARTITION_SIZE = (138.672, 126.36)
ORIGINS = {port: (70.632 + (port // 2) * 149.472, 186.3 if port % 2 else 19.44) for port in range(8)}
ROW_HEIGHT = 0.27
EDGE_TOLERANCE = 0.5
TOP_SIGNAL_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

INGRESS = {"tdata": 512, "tkeep": 64, "tuser": 18, "tvalid": 1, "tlast": 1, "tready": 1}
EGRESS = {"data": 512, "valid": 1, "sob": 1, "eob": 1, "eop": 1, "mty": 6}
WEST_PREFIXES = ("ring_", "ts_", "scan_", "clk_", "rst_")
TOP_CHAINS = 5
PARTITION_CHAINS = 6
SUPPLIES = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def section(content, name, required=True):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), content, re.M | re.S)
    if found is None:
        if required:
            raise Unreadable("no %s section" % name)
        return ""
    return found.group(1)


def read_lef_size(path, name):
    with open(path) as lef:
        content = lef.read()
    found = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (name, name), content, re.M | re.S)
    if found is None:
        raise Unreadable("%s has no MACRO %s" % (path, name))
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", found.group(1))
    if size is None:
        raise Unreadable("MACRO %s in %s has no SIZE" % (name, path))
    return float(size.group(1)), float(size.group(2))


def read_tech_vias(path):
    """Metal layers of each via of the technology LEF."""
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = set()
            elif name and words[0] == "LAYER" and words[1] in LAYER_ORDER:
                vias[name].add(words[1])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def read_def(path, vias):
    with open(path) as text:
        content = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", content)
    if units is None or die is None:
        raise Unreadable("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [float(value) / scale for value in die.groups()], "components": {}, "pins": {}}
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", content, re.M)
    if not rows:
        raise Unreadable("no ROW statements")
    design["core"] = [
        min(float(x) for x, _, _, _ in rows) / scale,
        min(float(y) for _, y, _, _ in rows) / scale,
        max(float(x) + int(count) * int(step) for x, _, count, step in rows) / scale,
        max(float(y) for _, y, _, _ in rows) / scale + ROW_HEIGHT,
    ]

    for entry in section(content, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if found is None:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        if place:
            location = (float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3))
        else:
            location = (None, None, None)
        design["components"][found.group(1).replace("\\", "")] = (found.group(2),) + location

    for entry in section(content, "PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if found is None:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        design["pins"][found.group(1).replace("\\", "")] = {
            "layers": layers,
            "x": float(place.group(1)) / scale if place else None,
            "y": float(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    # vias of the design's own, on top of the technology's
    for entry in section(content, "VIAS", required=False).split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if found:
            vias[found.group(1)] = set(re.findall(r"\b(M\d|Pad)\b", entry))

    design["wires"] = signal_wires(section(content, "NETS"), vias)
    return design


def signal_wires(nets, vias):
    """Metal layers that routed signal nets use, each with one net as an example."""
    layers = {}
    unknown = set()
    for entry in nets.split(";\n"):
        found = re.search(r"-\s+(\S+)", entry)
        if found is None or re.search(r"\+\s+USE\s+(?:POWER|GROUND)", entry):
            continue
        routing = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)
        if len(routing) < 2:
            continue
        wiring = routing[1]
        used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(M\d|Pad)\b", wiring))
        first = re.match(r"\s*(M\d|Pad)\b", wiring)
        if first:
            used.add(first.group(1))
        words = set(re.findall(r"(?:\)|MASK\s+\d+)\s+([A-Za-z]\w*)", wiring)) - {"RECT", "MASK", "VIRTUAL", "NEW"}
        for word in words:
            if word in vias:
                used |= vias[word]
            else:
                unknown.add(word)
        for layer in used:
            layers.setdefault(layer, found.group(1).replace("\\", ""))
    if unknown:
        raise Unreadable("vias of unknown layers on signal nets: %s" % sorted(unknown)[:3])
    return layers


class Table:
    def __init__(self):
        self.rows = []
        self.misses = 0

    def add(self, target, measured, good):
        self.rows.append((target, measured, "ok" if good else "MISS"))
        good = bool(good)
        if not good:
            self.misses += 1

    def note(self, target, measured):
        self.rows.append((target, measured, "-"))

    def show(self):
        width = max(len(row[0]) for row in self.rows)
        print("%-*s  %-6s  %s" % (width, "target", "result", "measured"))
        for target, measured, verdict in self.rows:
            print("%-*s  %-6s  %s" % (width, target, verdict, measured))


def check_partitions(table, design, size):
    width, height = size
    instances = {name: value for name, value in design["components"].items() if value[0] == PARTITION}
    expected = ["u_port%d" % port for port in range(PORTS)]
    table.add("%d %s instances, u_port0 to u_port%d" % (PORTS, PARTITION, PORTS - 1),
              "%d: %s" % (len(instances), " ".join(sorted(instances)) or "none"),
              sorted(instances) == sorted(expected))
    if not all(name in instances and instances[name][1] is not None for name in expected):
        table.add("every partition placed", "some u_port instance is missing or unplaced", False)
        return

    place = {port: instances["u_port%d" % port][1:] for port in range(PORTS)}
    turned = ["u_port%d %s" % (port, value[2]) for port, value in place.items() if value[2] != "N"]
    table.add("all in R0", "%d of %d in R0%s" % (PORTS - len(turned), PORTS, ", not " + " ".join(turned) if turned else ""),
              not turned)

    south = [place[port][1] for port in range(0, PORTS, 2)]
    north = [place[port][1] for port in range(1, PORTS, 2)]
    rows_good = len(set(south)) == 1 and len(set(north)) == 1 and min(north) >= max(south) + height - 1e-6
    table.add("even ports in the south row, odd in the north row",
              "south row y %s, north row y %s um" % (
                  "/".join("%.2f" % y for y in sorted(set(south))), "/".join("%.2f" % y for y in sorted(set(north)))),
              rows_good)

    columns = [(place[2 * column][0], place[2 * column + 1][0]) for column in range(PORTS // 2)]
    columns_good = all(a == b for a, b in columns) and all(
        columns[column + 1][0] > columns[column][0] for column in range(len(columns) - 1))
    table.add("column c holds ports 2c and 2c+1, west to east",
              "x " + " ".join("%.2f" % a if a == b else "%.2f/%.2f" % (a, b) for a, b in columns) + " um",
              columns_good)

    channels = []
    for row in (range(0, PORTS, 2), range(1, PORTS, 2)):
        ordered = sorted(place[port][0] for port in row)
        channels += [ordered[i + 1] - ordered[i] - width for i in range(len(ordered) - 1)]
    table.add("channels between neighbours 0 to %.0f um" % CHANNEL_LIMIT,
              "%s um" % " ".join("%.2f" % channel for channel in channels),
              all(0 <= channel <= CHANNEL_LIMIT + 1e-6 for channel in channels))
    table.note("spine between the rows", "%.2f um" % (min(north) - max(south) - height))

    die = design["die"]
    inside = all(die[0] <= x and die[1] <= y and x + width <= die[2] and y + height <= die[3]
                 for x, y, _ in place.values())
    table.add("partitions inside the die", "all inside" if inside else "some partition crosses the die edge", inside)


def check_outline(table, design, size):
    """Die, core, partition size and partition origins against the frozen figures, to the database unit."""
    def same(a, b):
        return all(abs(x - y) < 0.0005 for x, y in zip(a, b))

    table.add("die (%.3f %.3f) (%.3f %.3f) um" % DIE, "(%.3f %.3f) (%.3f %.3f)" % tuple(design["die"]),
              same(design["die"], DIE))
    table.add("core (%.3f %.3f) (%.3f %.3f) um" % CORE, "(%.3f %.3f) (%.3f %.3f)" % tuple(design["core"]),
              same(design["core"], CORE))
    table.add("partition %.3f x %.3f um" % PARTITION_SIZE, "%.3f x %.3f" % size, same(size, PARTITION_SIZE))
    place = {name: value[1:3] for name, value in design["components"].items() if value[0] == PARTITION}
    moved = []
    for port, origin in sorted(ORIGINS.items()):
        found = place.get("u_port%d" % port)
        if found is None or found[0] is None or not same(found, origin):
            moved.append("u_port%d at %s" % (port, "nowhere" if found is None or found[0] is None
                                                 else "(%.3f, %.3f)" % found))
    table.add("partition origins at x %s um, y %.2f and %.2f um" % (
                  " ".join("%.3f" % ORIGINS[2 * column][0] for column in range(4)), ORIGINS[0][1], ORIGINS[1][1]),
              "all eight" if not moved else ", ".join(moved[:3]), not moved)


def port_of(name):
    found = re.match(r"(ig|eg)(\d+)_(\w+?)(?:\[(\d+)\])?$", name)
    if found is None:
        return None
    return found.group(1), int(found.group(2)), found.group(3), int(found.group(4)) if found.group(4) else None


def partition_chain(name):
    """The port whose partition a top scan pin serves, or None for the top's own chains and scan_en."""
    found = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    if found is None or int(found.group(1)) < TOP_CHAINS:
        return None
    return (int(found.group(1)) - TOP_CHAINS) // PARTITION_CHAINS


def check_scan_pins(table, design, size):
    """Column 0's partition scan pins on the west edge, the other columns' beside their column on the
    south edge (south partition) or north edge (north partition)."""
    pins = design["pins"]
    die = design["die"]
    place = {name: value[1:] for name, value in design["components"].items() if value[0] == PARTITION}
    wrong = []
    count = 0
    for name in pins:
        port = partition_chain(name)
        if port is None:
            continue
        count += 1
        pin = pins[name]
        column = port // 2
        left = place.get("u_port%d" % port, (None,))[0]
        if pin["x"] is None or pin["y"] is None or left is None:
            wrong.append(name)
        elif column == 0:
            if abs(pin["x"] - die[0]) > EDGE_TOLERANCE:
                wrong.append(name)
        else:
            edge = die[1] if port % 2 == 0 else die[3]
            if abs(pin["y"] - edge) > EDGE_TOLERANCE or not left - CHANNEL_LIMIT <= pin["x"] <= left + size[0]:
                wrong.append(name)
    expected = (PORTS * PARTITION_CHAINS) * 2
    table.add("partition scan pins beside their column (column 0 west, others south or north)",
              "%d of %d%s" % (count - len(wrong), expected, ", not " + " ".join(sorted(wrong)[:3]) if wrong else ""),
              count == expected and not wrong)


def check_pins(table, design):
    pins = design["pins"]
    die = design["die"]
    ports = {"ig": defaultdict(list), "eg": defaultdict(list)}
    west = []
    strays = []
    for name, pin in pins.items():
        if name in SUPPLIES or pin["use"] in ("POWER", "GROUND"):
            continue
        parts = port_of(name)
        if parts:
            ports[parts[0]][parts[1]].append((name, parts[2], parts[3]))
        elif partition_chain(name) is not None:
            continue
        elif name.startswith(WEST_PREFIXES):
            west.append(name)
        else:
            strays.append(name)
    table.add("every signal pin in a known group", "%d outside the groups%s" % (
        len(strays), ", such as " + " ".join(sorted(strays)[:3]) if strays else ""), not strays)

    for kind, fields in (("ig", INGRESS), ("eg", EGRESS)):
        wrong = []
        for port in range(PORTS):
            counts = defaultdict(int)
            for _, field, _ in ports[kind][port]:
                counts[field] += 1
            if dict(counts) != fields:
                wrong.append("%s%d" % (kind, port))
        extra = sorted(port for port in ports[kind] if port >= PORTS)
        table.add("%s<p>_* pins as the interface gives, p 0 to %d" % (kind, PORTS - 1),
                  "%d per port expected, %d ports differ%s" % (
                      sum(fields.values()), len(wrong) + len(extra),
                      ": " + " ".join(wrong + ["%s%d" % (kind, port) for port in extra]) if wrong or extra else ""),
                  not wrong and not extra)

    def off_edge(names, axis, edge):
        return [name for name in names if pins[name][axis] is None or abs(pins[name][axis] - edge) > EDGE_TOLERANCE]

    ingress = [name for port in ports["ig"].values() for name, _, _ in port]
    egress = [name for port in ports["eg"].values() for name, _, _ in port]
    for label, names, axis, edge in (("ingress pins on the south edge", ingress, "y", die[1]),
                                     ("egress pins on the north edge", egress, "y", die[3]),
                                     ("ring, ts, top scan, clock and reset pins on the west edge", west, "x", die[0])):
        wrong = off_edge(names, axis, edge)
        table.add(label, "%d of %d%s" % (len(names) - len(wrong), len(names),
                                         ", not " + " ".join(sorted(wrong)[:3]) if wrong else ""),
                  names and not wrong)

    for kind, edge in (("ig", "south"), ("eg", "north")):
        placed = sorted((pins[name]["x"], port) for port, members in ports[kind].items() for name, _, _ in members
                        if pins[name]["x"] is not None)
        runs = [port for index, (_, port) in enumerate(placed) if index == 0 or placed[index - 1][1] != port]
        split = sorted({port for port in runs if runs.count(port) > 1})
        table.add("%s<p>_* pins together on the %s edge" % (kind, edge),
                  "%d ports split%s" % (len(split), ": " + " ".join("%s%d" % (kind, p) for p in split) if split else ""),
                  not split)
        order = list(dict.fromkeys(runs))
        table.add("%s port groups in port order, west to east" % kind, " ".join(str(port) for port in order),
                  order == sorted(order))

        buses = defaultdict(list)
        for port, members in ports[kind].items():
            for name, field, bit in members:
                if bit is not None and pins[name]["x"] is not None:
                    buses["%s%d_%s" % (kind, port, field)].append((bit, pins[name]["x"]))
        disordered = []
        for bus, entries in sorted(buses.items()):
            xs = [x for _, x in sorted(entries)]
            if any(xs[i + 1] <= xs[i] for i in range(len(xs) - 1)):
                disordered.append(bus)
        table.add("%s<p>_* bits in order, west to east" % kind,
                  "%d of %d buses out of order%s" % (len(disordered), len(buses),
                                                     ": " + " ".join(disordered[:3]) if disordered else ""),
                  buses and not disordered)


def check_layers(table, design):
    limit = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and name not in SUPPLIES and any(LAYER_ORDER.index(layer) > limit for layer in pin["layers"]
                                                  if layer in LAYER_ORDER)]
    table.add("signal pins on %s or below" % TOP_SIGNAL_LAYER,
              "%d above%s" % (len(high_pins), ": " + " ".join(sorted(high_pins)[:3]) if high_pins else ""),
              not high_pins)

    wires = design["wires"]
    if not wires:
        table.note("signal routing on %s or below" % TOP_SIGNAL_LAYER, "no signal wires in this DEF, not judged")
        return
    used = sorted(wires, key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER))
    high = [layer for layer in used if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > limit]
    table.add("signal routing on %s or below" % TOP_SIGNAL_LAYER,
              "wires on %s%s" % (" ".join(used), "; %s" % ", ".join("%s on net %s" % (layer, wires[layer]) for layer in high)
                                 if high else ""),
              not high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/bag_top/final.def", help="placed or routed top")
    parser.add_argument("--lef", default="build/bag_port/bag_port.lef", help="the partition's abstract")
    arguments = parser.parse_args()

    try:
        size = read_lef_size(arguments.lef, PARTITION)
        design = read_def(arguments.layout, read_tech_vias(TECH_LEF))
    except (OSError, Unreadable, ValueError) as error:
        print("FAIL cannot read the layout: %s" % error)
        print("top floorplan check: FAIL")
        return 1

    die = design["die"]
    print("%s: die %.2f x %.2f um, partition %.3f x %.3f um" % (
        arguments.layout, die[2] - die[0], die[3] - die[1], size[0], size[1]))
    table = Table()
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    table.add("die about %.0f:1 (%.1f to %.1f)" % (ASPECT, ASPECT - ASPECT_TOLERANCE, ASPECT + ASPECT_TOLERANCE),
              "%.3f:1" % aspect, abs(aspect - ASPECT) <= ASPECT_TOLERANCE)
    check_outline(table, design, size)
    check_partitions(table, design, size)
    check_pins(table, design)
    check_scan_pins(table, design, size)
    check_layers(table, design)
    table.show()
    print("top floorplan check: %s" % ("FAIL, %d missed" % table.misses if table.misses else "PASS"))
    return 1 if table.misses else 0


if __name__ == "__main__":
    sys.exit(main())
