#!/usr/bin/env python3
"""Scan shift simulation through every chain of one stitched DEF, or of the block from the top and partition DEFs."""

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
MAX_TRACE = 10000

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


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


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
    # design name, and the statements of COMPONENTS, PINS and NETS as token lists
    sections = {"DESIGN": None, "COMPONENTS": [], "PINS": [], "NETS": []}
    current = None
    statement = []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    sections["DESIGN"] = words[1]
                elif words[0] in sections and len(words) > 1:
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
    """The connectivity of one DEF. Pin directions come from the LEF views and, for a partition placed in
    it, from the partition's own DEF."""

    def __init__(self, def_path, directions):
        sections = def_sections(def_path)
        self.design = sections["DESIGN"]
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
        self.net_ports = {}
        for words in sections["NETS"]:
            net = words[1]
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                instance, pin = words[index + 1], words[index + 2]
                index += 4
                if instance == "PIN":
                    self.port_nets[pin] = net
                    self.net_ports.setdefault(net, []).append(pin)
                    output = self.port_directions.get(pin) == "INPUT"
                else:
                    self.pins.setdefault(instance, {})[pin] = net
                    master = self.masters.get(instance)
                    output = directions.get(master, {}).get(pin) == "OUTPUT"
                if output:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} of {def_path} has two drivers")
                    self.drivers[net] = (None if instance == "PIN" else instance, pin)

    def instances(self):
        return self.masters.keys()

    def master(self, inst):
        return self.masters[inst]

    def net(self, inst, pin):
        net = self.pins.get(inst, {}).get(pin)
        if net is None:
            raise NetlistError(f"pin {pin} of {inst} ({self.masters[inst]}) is not connected")
        return net

    def driver(self, net):
        return self.drivers.get(net)


class Block:
    """The top's netlist with every partition instance replaced by the partition's netlist.

    A cell inside partition instance P is named P/cell. A partition net that reaches one of its ports is
    the top's net on that pin of P, and any other partition net is named P/net."""

    def __init__(self, top_def, partition_def, lef_directions):
        self.partition = Netlist(partition_def, lef_directions)
        name = self.partition.design
        directions = dict(lef_directions)
        directions[name] = self.partition.port_directions
        self.top = Netlist(top_def, directions)
        self.instances_of_partition = sorted((inst for inst, master in self.top.masters.items() if master == name),
                                             key=natural_key)
        if not self.instances_of_partition:
            raise NetlistError(f"the top's DEF has no instance of {name}")
        self.placed = set(self.instances_of_partition)
        clashes = [inst for inst in self.top.masters if "/" in inst and inst.split("/", 1)[0] in self.placed]
        if clashes:
            raise NetlistError(f"top instance {clashes[0]} clashes with the names given to partition cells")
        self.port_nets = {port: self.canonical(net) for port, net in self.top.port_nets.items()}
        self.port_directions = self.top.port_directions

    def instances(self):
        for inst in self.top.masters:
            if inst not in self.placed:
                yield inst
        for prefix in self.instances_of_partition:
            for inst in self.partition.masters:
                yield f"{prefix}/{inst}"

    def split(self, inst):
        prefix, _, local = inst.partition("/")
        if local and prefix in self.placed:
            return prefix, local
        return None, inst

    def master(self, inst):
        prefix, local = self.split(inst)
        return self.partition.master(local) if prefix else self.top.master(local)

    def top_net(self, prefix, port):
        net = self.top.pins.get(prefix, {}).get(port)
        if net is None:
            raise NetlistError(f"pin {port} of {prefix} is not connected at the top")
        return net

    def outer(self, prefix, local_net):
        ports = self.partition.net_ports.get(local_net, [])
        inputs = [port for port in ports if self.partition.port_directions.get(port) == "INPUT"]
        if inputs:
            return self.top_net(prefix, inputs[0])
        for port in ports:
            if port in self.top.pins.get(prefix, {}):
                return self.top.pins[prefix][port]
        return f"{prefix}/{local_net}"

    def canonical(self, net):
        # A top net driven by a partition output can share its partition net with other outputs, and every
        # one of them must come out under one name, or the shift netlist would leave some undriven.
        for _ in range(len(self.instances_of_partition) + 2):
            found = self.top.driver(net)
            if not found or found[0] not in self.placed:
                return net
            local = self.partition.port_nets.get(found[1])
            if local is None:
                return net
            inner = self.outer(found[0], local)
            if inner == net:
                return net
            net = inner
        raise NetlistError(f"net {net} passes through the partitions in a loop")

    def net(self, inst, pin):
        prefix, local = self.split(inst)
        if prefix is None:
            return self.canonical(self.top.net(inst, pin))
        return self.canonical(self.outer(prefix, self.partition.net(local, pin)))

    def driver(self, net):
        for _ in range(len(self.instances_of_partition) + 2):
            prefix, local = self.split(net)
            if prefix:
                found = self.partition.driver(local)
            else:
                found = self.top.driver(net)
                if found and found[0] in self.placed:
                    prefix = found[0]
                    local = self.partition.port_nets.get(found[1])
                    if local is None:
                        raise NetlistError(f"{self.partition.design} has no net on its output {found[1]}")
                    found = self.partition.driver(local)
            if found is None or prefix is None:
                return found
            if found[0] is not None:
                return (f"{prefix}/{found[0]}", found[1])

            # an output of the partition that is wired to one of its inputs
            net = self.top_net(prefix, found[1])
        raise NetlistError(f"net {net} passes through the partitions in a loop")


def trace_back(netlist, net):
    """Follows a net back through buffers and inverters to a scan flop or a port."""
    inversions = 0
    path = []
    while True:
        driver = netlist.driver(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        inst, pin = driver
        if inst is None:
            return "port", pin, inversions, path
        kind = kind_of(netlist.master(inst))
        if kind == "flop":
            return "flop", inst, inversions, path
        if kind not in ("buffer", "inverter"):
            raise NetlistError(f"net {net} on a scan path is driven by {inst} ({netlist.master(inst)})")
        if len(path) >= MAX_TRACE:
            raise NetlistError(f"net {net} is on a loop of buffers and inverters")
        path.append(inst)
        inversions += kind == "inverter"
        net = netlist.net(inst, "A")


def trace_chains(netlist):
    """Traces each chain from its scan_out back to its scan_in. Returns the chains and the faults."""
    count = len([port for port in netlist.port_nets if port.startswith("scan_out[")])
    if count == 0:
        raise NetlistError("the DEF has no scan_out port")
    chains = []
    faults = []
    owner = {}
    for k in range(count):
        try:
            out_port = f"scan_out[{k}]"
            if out_port not in netlist.port_nets:
                raise NetlistError(f"{out_port} is missing")
            kind, element, inversions, cells = trace_back(netlist, netlist.port_nets[out_port])
            flops = []
            while kind == "flop":
                if element in owner:
                    raise NetlistError(f"it reaches {element}, which is already on chain {owner[element]}")
                owner[element] = k
                flops.append(element)
                kind, element, more, path = trace_back(netlist, netlist.net(element, "SI"))
                inversions += 1 + more
                cells += path
            if not flops:
                raise NetlistError("it holds no flop")
            if element != f"scan_in[{k}]":
                raise NetlistError(f"it leads back to {element}, not to scan_in[{k}]")
        except NetlistError as error:
            faults.append(f"chain {k}: {error}")
            chains.append(None)
            continue
        flops.reverse()
        chains.append({"flops": flops, "invert": inversions % 2, "cells": cells})
    return chains, faults


def clock_roots(netlist, chains, clocks):
    """The clock port behind each flop's clock pin, through buffers, inverters and clock gates."""
    roots = {}

    def root(net):
        trail = []
        while net not in roots:
            trail.append(net)
            driver = netlist.driver(net)
            if driver is None:
                raise NetlistError(f"clock net {net} has no driver")
            inst, pin = driver
            if inst is None:
                if pin not in clocks:
                    raise NetlistError(f"clock net {net} comes from port {pin}, which is not a clock")
                roots[net] = pin
                break
            kind = kind_of(netlist.master(inst))
            if kind in ("buffer", "inverter"):
                net = netlist.net(inst, "A")
            elif kind == "gate":
                net = netlist.net(inst, "CLK")
            else:
                raise NetlistError(f"clock net {net} is driven by {inst} ({netlist.master(inst)})")
            if len(trail) >= MAX_TRACE:
                raise NetlistError(f"clock net {net} is on a loop")
        for net_on_trail in trail:
            roots[net_on_trail] = roots[net]
        return roots[net]

    domains = []
    for chain in chains:
        domains.append({flop: root(netlist.net(flop, "CLK")) for flop in chain["flops"]})
    return domains


def check_level(netlist, chains, domains, clocks, max_length, own=None):
    """Rules for one level: every flop on a chain, one clock per chain, the last chain on the last clock and
    the others on the first, and the length limit. own lists the chains that belong to this level."""
    faults = []
    scan_flops = [inst for inst in netlist.instances() if kind_of(netlist.master(inst)) == "flop"]
    chained = set(flop for chain in chains for flop in chain["flops"])
    missing = [inst for inst in scan_flops if inst not in chained]
    if missing:
        faults.append(f"scan flops on no chain: {len(missing)}, such as {', '.join(missing[:3])}")
    own = list(range(len(chains))) if own is None else own
    for k, (chain, domain) in enumerate(zip(chains, domains)):
        used = sorted(set(domain.values()))
        if len(used) > 1:
            counts = ", ".join(f"{sum(1 for port in domain.values() if port == clock)} on {clock}" for clock in used)
            faults.append(f"chain {k} mixes clocks: {counts}")
        elif k in own:
            expected = clocks[-1] if k == own[-1] else clocks[0]
            if used != [expected]:
                faults.append(f"chain {k} is on {used[0]}, expected {expected}")
        if len(chain["flops"]) > max_length:
            faults.append(f"chain {k} has {len(chain['flops'])} flops, more than {max_length}")
    return faults, len(scan_flops)


def check_partition_chains(block, chains, domains, partition_chains, partition_domains):
    """Each chain through a partition is one whole chain of it, in order, on the same clock, and the chains
    follow the top's own chains, partition by partition in instance order."""
    faults = []
    places = {}
    own = []
    for k, chain in enumerate(chains):
        prefixes = sorted(set(block.split(flop)[0] or "the top" for flop in chain["flops"]))
        if len(prefixes) > 1:
            faults.append(f"chain {k} runs through {' and '.join(prefixes)}")
            continue
        if prefixes[0] == "the top":
            own.append(k)
            continue
        prefix = prefixes[0]
        local = [block.split(flop)[1] for flop in chain["flops"]]
        found = [j for j, inner in enumerate(partition_chains) if inner["flops"] == local]
        if not found:
            faults.append(f"chain {k} through {prefix} ({len(local)} flops) is not one whole chain of the partition")
            continue
        j = found[0]
        places[k] = (prefix, j)
        clock = domains[k][chain["flops"][0]]
        inner_clock = partition_domains[j][partition_chains[j]["flops"][0]]
        if clock != inner_clock:
            faults.append(f"chain {k} is {prefix}'s chain {j}, which is on {inner_clock} in the partition "
                          f"but on {clock} at the top")
    if own != list(range(len(own))):
        faults.append(f"the top's own chains are {own}, not the first {len(own)}")
    per_partition = len(partition_chains)
    for index, prefix in enumerate(block.instances_of_partition):
        for j in range(per_partition):
            expected = len(own) + index * per_partition + j
            reached = [k for k, place in places.items() if place == (prefix, j)]
            if reached != [expected]:
                where = f"chain {', '.join(map(str, reached))}" if reached else "no chain"
                faults.append(f"{prefix}'s chain {j} is on {where}, expected chain {expected}")
    return faults, places, own


def shift_cone(netlist, chains, clocks):
    """Cells and ports that clock the chains and drive their scan enables."""
    kept = {}
    ports = {}
    seen = set()

    def include(net):
        if net in seen:
            return
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            raise NetlistError(f"net {net} in the scan clock or enable cone has no driver")
        inst, pin = driver
        if inst is None:
            if pin != "scan_en" and pin not in clocks:
                raise NetlistError(f"port {pin} reaches a scan clock or enable")
            ports[net] = "scan_en" if pin == "scan_en" else "clock"
            return
        kind = kind_of(netlist.master(inst))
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
                               f"({netlist.master(inst)}), which has no model here")

    for chain in chains:
        for inst in chain["cells"]:
            kept[inst] = kind_of(netlist.master(inst))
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
        "".join(f"c{index} {inst} {netlist.master(inst)}\n" for index, inst in enumerate(sorted(kept))))


def write_package(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(f"1'b{chain['invert']}" for chain in chains)
    path.write_text("package scan_chains_pkg;\n"
                    "  timeunit 1ns;\n"
                    "  timeprecision 1ps;\n"
                    f"  localparam int CHAINS = {len(chains)};\n"
                    f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                    f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
                    f"  localparam int MAX_LENGTH = {max(len(chain['flops']) for chain in chains)};\n"
                    "endpackage\n")


def fail(message):
    sys.exit(f"scan shift: fail, {message}")


def trace_level(netlist, clocks, name):
    chains, faults = trace_chains(netlist)
    for fault in faults:
        print(f"{name} {fault}")
    if faults:
        fail(f"{len(faults)} of {len(chains)} {name} chains can't be traced")
    return chains, clock_roots(netlist, chains, clocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=ROOT / "build/bag_port/5_place.def",
                        help="stitched DEF of one level (default: the placed port partition)")
    parser.add_argument("--top-def", help="the top's stitched DEF, for a run on the whole block")
    parser.add_argument("--partition-def", help="the partition's stitched DEF, placed in the top for every "
                        "instance of it (with --top-def)")
    parser.add_argument("--lef", nargs="+", help="LEF files for pin directions (default: the platform's)")
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_ring"],
                        help="clock ports, all driven by the shift clock. The last chain of each level must "
                        "be on the last of them and every other chain on the first")
    parser.add_argument("--max-length", type=int, default=1500, help="longest chain allowed, in flops")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_CHECK"),
                        help="command with {files}, {top} and {seed} (default: $SIMULATE_CHECK)")
    parser.add_argument("--build", default=ROOT / "build/checks/scan_shift", help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.simulator:
        fail("no simulator command (--simulator or SIMULATE_CHECK)")
    if bool(args.top_def) != bool(args.partition_def):
        fail("--top-def and --partition-def go together")

    inputs = [args.top_def, args.partition_def] if args.top_def else [args.def_path]
    for path in inputs:
        if not pathlib.Path(path).is_file():
            fail(f"no stitched DEF at {path}")
    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), PLATFORM_LEFS)))
    if not lefs:
        fail("no LEF files (set FLOW_HOME or give --lef)")
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # chains from the netlist
    start = time.monotonic()
    faults = []
    places = {}
    try:
        directions = read_lef_directions(lefs)
        if args.top_def:
            netlist = Block(args.top_def, args.partition_def, directions)
            partition = netlist.partition
            partition_chains, partition_domains = trace_level(partition, args.clock, partition.design)
            level_faults, _ = check_level(partition, partition_chains, partition_domains, args.clock,
                                          args.max_length)
            faults += [f"{partition.design} {fault}" for fault in level_faults]
            print(f"{partition.design}: {len(partition_chains)} chains of "
                  f"{', '.join(str(len(chain['flops'])) for chain in partition_chains)} flops, placed as "
                  f"{', '.join(netlist.instances_of_partition)}")
            chains, domains = trace_level(netlist, args.clock, "block")
            more, places, own = check_partition_chains(netlist, chains, domains, partition_chains, partition_domains)
            faults += more
        else:
            netlist = Netlist(args.def_path, directions)
            chains, domains = trace_level(netlist, args.clock, netlist.design)
            own = None
        level_faults, scan_flops = check_level(netlist, chains, domains, args.clock, args.max_length, own)
        faults += level_faults
        kept, ports = shift_cone(netlist, chains, set(args.clock))
    except NetlistError as error:
        fail(str(error))

    chained = sum(len(chain["flops"]) for chain in chains)
    for k, chain in enumerate(chains):
        where = f"{places[k][0]} chain {places[k][1]}, " if k in places else ""
        print(f"traced chain {k}: {where}{len(chain['flops'])} flops on "
              f"{domains[k][chain['flops'][0]]}, {len(chain['cells'])} buffers and inverters, "
              f"{'inverting' if chain['invert'] else 'not inverting'}, "
              f"{chain['flops'][0]} to {chain['flops'][-1]}")
    print(f"{chained} of {scan_flops} scan flops on chains, {len(kept)} cells in the shift netlist "
          f"({time.monotonic() - start:.1f} s)")
    for fault in faults:
        print(f"fault: {fault}")

    netlist_path = build / "scan_netlist.v"
    source = f"{args.top_def} with {args.partition_def}" if args.top_def else args.def_path
    write_netlist(netlist_path, netlist, chains, kept, ports, source)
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
    passed = found is not None and found.group(1) == "pass" and status == 0 and not faults
    detail = found.group(2) if found else "no summary line"
    if faults:
        detail += f", {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in the chains' structure"
    print(f"scan shift: {'pass' if passed else 'fail'}, {detail}, exit {status}, "
          f"simulation {seconds:.1f} s, log {log}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
