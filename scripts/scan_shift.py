#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched DEF."""

import argparse
import glob
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "scan_shift_tb"
SUMMARY = re.compile(r"^scan shift: (pass|fail), (.*)$", re.MULTILINE)
PLATFORM_LEFS = "platforms/asap7/lef/*.lef"

# cell kinds by name
KINDS = [
    ("SDFH", "flop"),
    ("ICG", "gate"),
    ("BUF", "buffer"),
    ("HB", "buffer"),
    ("INV", "inverter"),
    ("CKINVDC", "inverter"),
    ("TIEHI", "tie_high"),
    ("TIELO", "tie_low"),
]


class NetlistError(Exception):
    pass


def kind_of(master):
    return next((kind for prefix, kind in KINDS if master.startswith(prefix)), None)


def read_lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def def_sections(path):
    # statements of COMPONENTS, PINS and NETS as token lists
    sections = {"COMPONENTS": [], "PINS": [], "NETS": []}
    current = None
    statement = []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections and len(words) > 1:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            for word in words:
                if word == ";":
                    if statement:
                        sections[current].append(statement)
                    statement = []
                else:
                    statement.append(word)
    return sections


class Netlist:
    def __init__(self, def_path, lef_paths):
        directions = read_lef_directions(lef_paths)
        sections = def_sections(def_path)
        self.masters = {}
        for words in sections["COMPONENTS"]:
            self.masters[words[1]] = words[2]
        self.port_directions = {}
        for words in sections["PINS"]:
            if "DIRECTION" in words:
                self.port_directions[words[1]] = words[words.index("DIRECTION") + 1]
        self.pins = {}
        self.drivers = {}
        self.port_nets = {}
        for words in sections["NETS"]:
            net = words[1]
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                instance, pin = words[index + 1], words[index + 2]
                index += 4
                if instance == "PIN":
                    self.port_nets[pin] = net
                    output = self.port_directions.get(pin) == "INPUT"
                else:
                    self.pins.setdefault(instance, {})[pin] = net
                    master = self.masters.get(instance)
                    output = directions.get(master, {}).get(pin) == "OUTPUT"
                if output:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (None if instance == "PIN" else instance, pin)

    def net(self, inst, pin):
        net = self.pins.get(inst, {}).get(pin)
        if net is None:
            raise NetlistError(f"pin {pin} of {inst} ({self.masters[inst]}) is not connected")
        return net

    def trace_back(self, net):
        """Follows a net back through buffers and inverters to a scan flop or a port."""
        inversions = 0
        path = []
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} has no driver")
            inst, pin = driver
            if inst is None:
                return "port", pin, inversions, path
            kind = kind_of(self.masters[inst])
            if kind == "flop":
                return "flop", inst, inversions, path
            if kind not in ("buffer", "inverter"):
                raise NetlistError(f"net {net} on a scan path is driven by {inst} ({self.masters[inst]})")
            path.append(inst)
            inversions += kind == "inverter"
            net = self.net(inst, "A")


def trace_chains(netlist):
    count = len([port for port in netlist.port_nets if port.startswith("scan_out[")])
    if count == 0:
        raise NetlistError("the DEF has no scan_out port")
    chains = []
    owner = {}
    for k in range(count):
        out_port = f"scan_out[{k}]"
        if out_port not in netlist.port_nets:
            raise NetlistError(f"{out_port} is missing")
        kind, element, inversions, cells = netlist.trace_back(netlist.port_nets[out_port])
        flops = []
        while kind == "flop":
            if element in owner:
                raise NetlistError(f"chain {k} reaches {element}, which is already on chain {owner[element]}")
            owner[element] = k
            flops.append(element)
            kind, element, more, path = netlist.trace_back(netlist.net(element, "SI"))
            inversions += 1 + more
            cells += path
        if not flops:
            raise NetlistError(f"chain {k} holds no flop")
        if element != f"scan_in[{k}]":
            raise NetlistError(f"chain {k} leads back to {element}, not to scan_in[{k}]")
        flops.reverse()
        chains.append({"flops": flops, "invert": inversions % 2, "cells": cells})
    return chains


def shift_cone(netlist, chains, clocks):
    """Cells and ports that clock the chains and drive their scan enables."""
    kept = {}
    ports = {}
    seen = set()

    def include(net):
        if net in seen:
            return
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} in the scan clock or enable cone has no driver")
        inst, pin = driver
        if inst is None:
            if pin != "scan_en" and pin not in clocks:
                raise NetlistError(f"port {pin} reaches a scan clock or enable")
            ports[net] = "scan_en" if pin == "scan_en" else "clock"
            return
        kind = kind_of(netlist.masters[inst])
        if kind in ("buffer", "inverter"):
            kept[inst] = kind
            include(netlist.net(inst, "A"))
        elif kind == "gate":
            kept[inst] = kind
            include(netlist.net(inst, "CLK"))
            include(netlist.net(inst, "SE"))
        elif kind in ("tie_high", "tie_low"):
            kept[inst] = kind
        else:
            raise NetlistError(f"net {net} in the scan clock or enable cone is driven by {inst} "
                               f"({netlist.masters[inst]}), which has no model here")

    for chain in chains:
        for inst in chain["cells"]:
            kept[inst] = kind_of(netlist.masters[inst])
        for flop in chain["flops"]:
            kept[flop] = "flop"
            include(netlist.net(flop, "CLK"))
            include(netlist.net(flop, "SE"))
    return kept, ports


def write_netlist(path, netlist, chains, kept, ports, source):
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    count = len(chains)
    inputs = {netlist.port_nets[f"scan_in[{k}]"]: f"scan_in[{k}]" for k in range(count)}
    inputs.update(ports)
    port_lines = [f"  assign {wire(net)} = {port};" for net, port in sorted(inputs.items())]

    cells = []
    for index, inst in enumerate(sorted(kept)):
        kind = kept[inst]
        label = f"c{index}"
        if kind == "flop":
            pins = {pin: wire(netlist.net(inst, pin)) for pin in ("CLK", "SE", "SI", "QN")}
            cells.append(f"  cell_scan_flop {label} (.CLK({pins['CLK']}), .D(1'bx), .SE({pins['SE']}), "
                         f".SI({pins['SI']}), .QN({pins['QN']}));")
        elif kind == "gate":
            pins = {pin: wire(netlist.net(inst, pin)) for pin in ("CLK", "SE", "GCLK")}
            cells.append(f"  cell_clock_gate {label} (.CLK({pins['CLK']}), .ENA(1'bx), .SE({pins['SE']}), "
                         f".GCLK({pins['GCLK']}));")
        elif kind in ("buffer", "inverter"):
            cells.append(f"  cell_{kind} {label} (.A({wire(netlist.net(inst, 'A'))}), "
                         f".Y({wire(netlist.net(inst, 'Y'))}));")
        else:
            output = "H" if kind == "tie_high" else "L"
            value = "1'b1" if kind == "tie_high" else "1'b0"
            cells.append(f"  cell_tie #(.VALUE({value})) {label} (.Y({wire(netlist.net(inst, output))}));")

    output_lines = [f"  assign scan_out[{k}] = {wire(netlist.port_nets[f'scan_out[{k}]'])};" for k in range(count)]
    declarations = [f"  wire {name};" for name in names.values()]
    lines = [f"// Scan paths of {source}; cell c<i> is line i of cells.txt",
             "module scan_netlist (",
             "  input  logic clock,",
             "  input  logic scan_en,",
             f"  input  logic [{count - 1}:0] scan_in,",
             f"  output logic [{count - 1}:0] scan_out",
             ");",
             ""]
    lines += declarations + [""] + port_lines + [""] + cells + [""] + output_lines + ["", "endmodule", ""]
    path.write_text("\n".join(lines))
    (path.parent / "cells.txt").write_text(
        "".join(f"c{index} {inst} {netlist.masters[inst]}\n" for index, inst in enumerate(sorted(kept))))


def write_package(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(f"1'b{chain['invert']}" for chain in chains)
    path.write_text("package scan_chains_pkg;\n"
                    f"  localparam int CHAINS = {len(chains)};\n"
                    f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                    f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
                    f"  localparam int MAX_LENGTH = {max(len(chain['flops']) for chain in chains)};\n"
                    "endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=ROOT / "build/bag_port/5_place.def",
                        help="stitched DEF (default: the placed port partition)")
    parser.add_argument("--lef", nargs="+", help="LEF files for pin directions (default: the platform's)")
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_ring"],
                        help="clock ports, all driven by the shift clock")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_CHECK"),
                        help="command with {files}, {top} and {seed} (default: $SIMULATE_CHECK)")
    parser.add_argument("--build", default=ROOT / "build/checks/scan_shift", help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.simulator:
        sys.exit("scan shift: fail, no simulator command (--simulator or SIMULATE_CHECK)")

    def_path = pathlib.Path(args.def_path)
    if not def_path.is_file():
        sys.exit(f"scan shift: fail, no stitched DEF at {def_path}")
    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), PLATFORM_LEFS)))
    if not lefs:
        sys.exit("scan shift: fail, no LEF files (set FLOW_HOME or give --lef)")
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # chains from the netlist
    start = time.monotonic()
    try:
        netlist = Netlist(def_path, lefs)
        chains = trace_chains(netlist)
        kept, ports = shift_cone(netlist, chains, set(args.clock))
    except NetlistError as error:
        sys.exit(f"scan shift: fail, {error}")
    scan_flops = sum(1 for master in netlist.masters.values() if kind_of(master) == "flop")
    chained = sum(len(chain["flops"]) for chain in chains)
    for k, chain in enumerate(chains):
        print(f"traced chain {k}: {len(chain['flops'])} flops, {len(chain['cells'])} buffers and inverters, "
              f"{'inverting' if chain['invert'] else 'not inverting'}, "
              f"{chain['flops'][0]} to {chain['flops'][-1]}")
    print(f"{chained} of {scan_flops} scan flops on chains, {len(kept)} cells in the shift netlist "
          f"({time.monotonic() - start:.1f} s)")

    netlist_path = build / "scan_netlist.v"
    write_netlist(netlist_path, netlist, chains, kept, ports, def_path)
    write_package(build / "scan_chains_pkg.sv", chains)
    files = build / "files.f"
    sources = [build / "scan_chains_pkg.sv", ROOT / "tests/scan_shift/scan_cells.sv", netlist_path,
               ROOT / "tests/scan_shift/scan_shift_tb.sv"]
    files.write_text("".join(f"{path.resolve()}\n" for path in sources))

    # shift simulation
    log = build / "shift.log"
    words = shlex.split(args.simulator.format(files=files, top=TOP, seed=args.seed, build=build))
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("chain "):
            print(line)
    found = SUMMARY.search(text)
    passed = found is not None and found.group(1) == "pass" and status == 0
    detail = found.group(2) if found else "no summary line"
    print(f"scan shift: {'pass' if passed else 'fail'}, {detail}, exit {status}, "
          f"simulation {seconds:.1f} s, log {log}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
