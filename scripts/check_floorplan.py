#!/usr/bin/env python3
"""Holds the placed port partition and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"),
]

MACRO = "fakeregfile_128x64"
DIE = (0.0, 0.0, 138.672, 126.36)
CORE = (1.08, 1.08, 137.592, 125.28)
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL_RANGE = (5.5, 6.5)
KEEP_OUT = 1.0
SITE = (0.054, 0.270)
M4_PIN_GRID = 0.048
TOP_LAYER = "M6"
M6_RESERVED = 1.0 / 3.0
CORE_CHAINS = 5
RING_CHAINS = 1
CHAIN_LIMIT = 1500
SCAN_ENABLE_FANOUT = 100

SOUTH = ["ig_tdata", "ig_tkeep", "ig_tuser", "ig_tvalid", "ig_tlast", "ig_tready"]
NORTH = ["eg_data", "eg_valid", "eg_sob", "eg_eob", "eg_eop", "eg_mty"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef(paths):
    """Size and pin directions of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    design = {
        "components": {},
        "pins": {},
        "nets": {},
        "placement_blockages": [],
        "layer_blockages": [],
        "special_layers": set(),
    }
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", content).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", content, re.M)
    design["rows"] = [
        (float(x) / units, float(y) / units, (float(x) + int(count) * int(step)) / units) for x, y, count, step in rows
    ]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        else:
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if found:
                design["components"][unescape(found.group(1))] = (found.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["pins"][found.group(1)] = (
            layer.group(1) if layer else None,
            float(place.group(1)) / units if place else None,
            float(place.group(2)) / units if place else None,
        )

    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", content, re.M | re.S)
    if found:
        for entry in found.group(1).split(";"):
            box = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
            if not box:
                continue
            rect = tuple(float(value) / units for value in box.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if layer:
                design["layer_blockages"].append((layer.group(1), rect))
            elif "PLACEMENT" in entry:
                design["placement_blockages"].append(rect)

    found = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", content, re.M | re.S)
    if found:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d)", found.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][unescape(found.group(1))] = [(unescape(a), b) for a, b in connections]
    return design


def bits(pins, group):
    """Pin names of one port, in bit order."""
    names = [name for name in pins if name == group or re.fullmatch(re.escape(group) + r"\[\d+\]", name)]
    return sorted(names, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_outline(check, design, label):
    """Die and core against the outline frozen at RTL freeze, to the database unit."""
    core = floorplan_core(design)
    print("%s: die (%.3f %.3f) (%.3f %.3f) um, core (%.3f %.3f) (%.3f %.3f) um" % ((label,) + tuple(design["die"]) + core))
    check.expect(all(abs(a - b) < 0.0005 for a, b in zip(design["die"], DIE)),
                 "%s: die is not the frozen (%.3f %.3f) (%.3f %.3f) um" % ((label,) + DIE))
    check.expect(all(abs(a - b) < 0.0005 for a, b in zip(core, CORE)),
                 "%s: core is not the frozen (%.3f %.3f) (%.3f %.3f) um" % ((label,) + CORE))


def check_utilization(check, floorplan, cells):
    core = floorplan_core(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, *_ in floorplan["components"].values():
        if master.startswith("TAPCELL"):
            continue
        twin = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_L", master)
        if twin:
            master = "SDFHx%s_ASAP7_75t_L" % twin.group(1)
        width, height = cells[master]["size"]
        area += width * height
    utilization = area / core_area
    print("utilization at the floorplan: %.1f%% of a %.1f x %.1f um core" % (
        100 * utilization, core[2] - core[0], core[3] - core[1]))
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "utilization %.1f%% is not within 2 points of 52%%" % (100 * utilization))


def floorplan_core(design):
    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    return (min(xs), min(ys), max(xs), max(ys) + SITE[1])


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


def check_macros(check, design, cells):
    width, height = cells[MACRO]["size"]
    core = floorplan_core(design)
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master != MACRO:
            continue
        found = re.search(r"u_bank([01])_macro([0-7])", name)
        if check.expect(found is not None, "macro %s is not a burst buffer macro" % name):
            macros[(int(found.group(1)), int(found.group(2)))] = (x, y, orient)
    if not check.expect(len(macros) == 16, "%d burst buffer macros, expected 16" % len(macros)):
        return []

    for (bank, column), (x, y, orient) in sorted(macros.items()):
        label = "bank %d macro %d" % (bank, column)
        check.expect(orient == ("FN" if column % 2 == 0 else "N"),
                     "%s is %s, so its pins do not face its pair's channel" % (label, orient))
        check.expect(on_grid(x - core[0], SITE[0]) and on_grid(y - core[1], SITE[1]),
                     "%s is off the placement grid" % label)
        check.expect(on_grid(y, M4_PIN_GRID), "%s puts its M4 pins off the tracks" % label)
        if bank == 1:
            check.expect(y > macros[(0, column)][1] + height - 1e-6, "%s is not north of bank 0" % label)
        if column > 0:
            check.expect(x > macros[(bank, column - 1)][0], "%s is not east of macro %d" % (label, column - 1))
        if column % 2:
            channel = x - (macros[(bank, column - 1)][0] + width)
            check.expect(CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1],
                         "%s: pin channel of %.2f um" % (label, channel))

    boxes = [(x, y, x + width, y + height) for x, y, _ in macros.values()]
    for box in boxes:
        grown = (box[0] - KEEP_OUT + 1e-3, box[1] - KEEP_OUT + 1e-3, box[2] + KEEP_OUT - 1e-3, box[3] + KEEP_OUT - 1e-3)
        check.expect(any(contains(blockage, grown) for blockage in design["placement_blockages"]),
                     "no placement blockage covers the keep-out of the macro at (%.2f, %.2f)" % box[:2])
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master == MACRO or x is None:
            continue
        cell_width, cell_height = cells[master]["size"]
        cell = (x, y, x + cell_width, y + cell_height)
        for box in boxes:
            if overlaps(cell, (box[0] - KEEP_OUT, box[1] - KEEP_OUT, box[2] + KEEP_OUT, box[3] + KEEP_OUT)):
                intruders.append(name)
    check.expect(not intruders, "%d cells inside macro keep-outs, such as %s" % (len(intruders), intruders[:3]))
    return boxes


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_pins(check, design):
    pins = design["pins"]
    die = design["die"]
    south = [name for group in SOUTH for name in bits(pins, group)]
    north = [name for group in NORTH for name in bits(pins, group)]
    west = [name for name in pins if name not in south and name not in north and name not in ("VDD", "VSS")]

    for side, names, edge in (("south", south, die[1]), ("north", north, die[3])):
        wrong = [name for name in names if pins[name][2] is None or abs(pins[name][2] - edge) > 0.5]
        check.expect(not wrong, "%d %s pins are not on the %s edge, such as %s" % (len(wrong), side, side, wrong[:3]))
        xs = [pins[name][1] for name in names if pins[name][1] is not None]
        disorder = [names[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
        check.expect(not disorder, "%s pins out of bit order at %s" % (side, disorder[:3]))
    wrong = [name for name in west if pins[name][1] is None or abs(pins[name][1] - die[0]) > 0.5]
    check.expect(not wrong, "%d pins are not on the west edge, such as %s" % (len(wrong), wrong[:3]))
    ys = [pins[name][2] for name in west if pins[name][2] is not None]
    if ys:
        third = (die[3] - die[1]) / 3
        check.expect(min(ys) >= die[1] + third and max(ys) <= die[3] - third,
                     "west pins spread from %.1f to %.1f um, beyond the middle third" % (min(ys), max(ys)))
    high = [name for name, (layer, _, _) in pins.items() if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    check.expect(not high, "pins above %s: %s" % (TOP_LAYER, high[:3]))
    print("pins: %d south, %d north, %d west" % (len(south), len(north), len(west)))


def check_layers(check, design, flow):
    with open(os.path.join(flow, "place.tcl")) as script:
        found = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", script.read())
    if check.expect(found is not None, "place.tcl sets no signal routing layers"):
        check.expect(found.group(2) == TOP_LAYER, "signal routing reaches %s, not %s" % (found.group(2), TOP_LAYER))
    high = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    check.expect(not high, "supply wires on %s" % high)

    core = floorplan_core(design)
    spans = sorted((max(rect[1], core[1]), min(rect[3], core[3])) for layer, rect in design["layer_blockages"]
                   if layer == "M6" and rect[0] <= core[0] and rect[2] >= core[2])
    reserved = sum(top - bottom for bottom, top in spans if top > bottom)
    share = reserved / (core[3] - core[1])
    print("M6 reserved for the top: %.1f%% of the core height in %d bands" % (100 * share, len(spans)))
    check.expect(abs(share - M6_RESERVED) <= 0.03, "M6 bands reserve %.1f%%, not a third" % (100 * share))


def check_chains(check, design, cells):
    components = design["components"]
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin.startswith(("scan_in", "clk_", "scan_en")):
                    drivers[net] = ("PIN", pin)
                continue
            master = components[instance][0]
            if cells[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def source(instance, pin):
        """The flop or port behind an input pin, through buffers and inverters."""
        while True:
            net = net_of.get((instance, pin))
            if net is None or net not in drivers:
                return None
            instance, pin = drivers[net]
            if instance == "PIN":
                return ("PIN", pin)
            master = components[instance][0]
            if re.match(r"(BUF|INV|CKINV|HB)", master):
                pin = "A"
                continue
            if master.startswith("ICG"):
                pin = "CLK"
                continue
            return (instance, pin)

    tree = set()
    unreached = []
    for name, (master, *_) in components.items():
        if not master.startswith(("SDFH", "ICG")):
            continue
        instance, pin = name, "SE"
        while (instance, pin) in net_of and net_of[(instance, pin)] in drivers:
            net = net_of[(instance, pin)]
            tree.add(net)
            instance, pin = drivers[net]
            if instance == "PIN" or not re.match(r"(BUF|INV|CKINV|HB)", components[instance][0]):
                break
            pin = "A"
        if (instance, pin) != ("PIN", "scan_en"):
            unreached.append(name)
    widest = max((len(design["nets"][net]) - 1 for net in tree), default=0)
    print("scan_en: %d nets in its tree, widest fanout %d" % (len(tree), widest))
    check.expect(not unreached, "%d scan enables not driven from scan_en, such as %s" % (len(unreached), unreached[:3]))
    check.expect(widest <= SCAN_ENABLE_FANOUT, "a scan_en net drives %d pins" % widest)

    flops = [name for name, (master, *_) in components.items() if master.startswith("SDFH")]
    plain = [name for name, (master, *_) in components.items() if re.match(r"DFF|DHL|DLL", master)]
    check.expect(not plain, "%d flops have no scan input, such as %s" % (len(plain), plain[:3]))

    following = {}
    heads = {}
    for flop in flops:
        previous = source(flop, "SI")
        if not check.expect(previous is not None, "%s has no scan input" % flop):
            continue
        if previous[0] == "PIN":
            heads[previous[1]] = flop
        else:
            following[previous[0]] = flop

    domains = defaultdict(list)
    chained = set()
    for head_port, head in sorted(heads.items()):
        chain = [head]
        while chain[-1] in following and len(chain) <= len(flops):
            chain.append(following[chain[-1]])
        chained.update(chain)
        index = re.search(r"\[(\d+)\]", head_port).group(1)
        out_port = "scan_out[%s]" % index
        end = trace_to_port(design, components, cells, drivers, out_port)
        check.expect(end == chain[-1], "chain %s ends at %s, not at %s" % (index, chain[-1], out_port))
        clocks = {source(flop, "CLK") for flop in chain}
        check.expect(len(clocks) == 1, "chain %s mixes clocks %s" % (index, sorted(str(c) for c in clocks)))
        clock = next(iter(clocks))[1] if len(clocks) == 1 else "mixed"
        domains[clock].append(len(chain))
        check.expect(len(chain) <= CHAIN_LIMIT, "chain %s holds %d flops" % (index, len(chain)))
        check.expect(not re.search(r"\.stage1\b", chain[-1]),
                     "chain %s ends on a synchronizer's first stage, %s" % (index, chain[-1]))
        print("chain %s: %d flops on %s, ends at %s" % (index, len(chain), clock, chain[-1]))
    check.expect(len(domains.get("clk_core", [])) == CORE_CHAINS, "%d core chains" % len(domains.get("clk_core", [])))
    check.expect(len(domains.get("clk_ring", [])) == RING_CHAINS, "%d ring chains" % len(domains.get("clk_ring", [])))
    loose = [flop for flop in flops if flop not in chained]
    check.expect(not loose, "%d scan flops on no chain, such as %s" % (len(loose), loose[:3]))


def trace_to_port(design, components, cells, drivers, port):
    """The flop whose output reaches an output port, through buffers and inverters."""
    net = next((net for net, connections in design["nets"].items() if ("PIN", port) in connections), None)
    while net in drivers:
        instance, pin = drivers[net]
        if instance == "PIN":
            return None
        master = components[instance][0]
        if not re.match(r"(BUF|INV|CKINV|HB)", master):
            return instance
        net = next((name for name, connections in design["nets"].items() if (instance, "A") in connections), None)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", default="build/bag_port/5_place.def", help="placed design")
    parser.add_argument("--floorplan", default="build/bag_port/1_floorplan.def", help="design at the floorplan")
    parser.add_argument("--flow", default="flow/bag_port", help="folder of the flow's scripts")
    arguments = parser.parse_args()

    cells = read_lef(LEFS)
    check = Check()
    floorplan = read_def(arguments.floorplan)
    check_outline(check, floorplan, "floorplan")
    check_utilization(check, floorplan, cells)
    placed = read_def(arguments.placed)
    check_outline(check, placed, "placement")
    check_macros(check, placed, cells)
    check_pins(check, placed)
    check_layers(check, placed, arguments.flow)
    check_chains(check, placed, cells)

    for failure in check.failures:
        print("FAIL " + failure)
    print("floorplan check: %s" % ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
