#!/usr/bin/env python3
"""Write the memory remap table: each bit range and address range of the withdrawn 256x128 macros against the
instance, rows and bits of the 128x64 macros that replace them, and the names of those macros in the final
netlists of both levels."""

import argparse
import csv
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARTITION_NETLIST = "build/bag_port/final.v"
TOP_NETLIST = "build/bag_top/final.v"
TABLE = "doc/memory_remap_table.rst"

OLD_MACROS = 4
OLD_WIDTH = 128
OLD_DEPTH = 256
NEW_WIDTH = 64
NEW_DEPTH = 128
BANKS = OLD_DEPTH // NEW_DEPTH
MACROS_PER_BANK = OLD_MACROS * OLD_WIDTH // NEW_WIDTH
PORTS = 8
MACRO_CELL = "fakeregfile_128x64"
PARTITION = "bag_port"
TOP = "bag_top"

PORT_TITLE = "Bits and addresses of one port"
BLOCK_TITLE = "Macro instances of the block in the final netlists"


def rows():
    for old in range(OLD_MACROS):
        for half in range(OLD_WIDTH // NEW_WIDTH):
            old_low = half * NEW_WIDTH
            word_low = old * OLD_WIDTH + old_low
            macro = word_low // NEW_WIDTH
            for bank in range(BANKS):
                yield {
                    "old_macro": old,
                    "old_bits": f"{old_low + NEW_WIDTH - 1}:{old_low}",
                    "old_addresses": f"{bank * NEW_DEPTH}-{bank * NEW_DEPTH + NEW_DEPTH - 1}",
                    "word_bits": f"{word_low + NEW_WIDTH - 1}:{word_low}",
                    "new_instance": f"u_buffer/u_bank{bank}_macro{macro}/u_macro",
                    "new_rows": f"0-{NEW_DEPTH - 1}",
                    "new_bits": f"{NEW_WIDTH - 1}:0",
                    "bank": bank,
                    "macro": macro,
                }


# netlists

def read_modules(path):
    text = pathlib.Path(path).read_text()
    modules = {}
    for name, body in re.findall(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule\b", text, re.S | re.M):
        modules[name] = [(cell, instance.lstrip("\\")) for cell, instance in re.findall(
            r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M | re.S)]
    return modules


def find_instances(modules, top, cell, prefix=""):
    """Paths of every instance of cell below top, joined by the hierarchy divider."""
    found = []
    for child, instance in modules.get(top, []):
        if child == cell:
            found.append(prefix + instance)
        elif child in modules:
            found += find_instances(modules, child, cell, f"{prefix}{instance}/")
    return found


def netlist_names(partition_netlist, top_netlist):
    """Partition-local macro names by RTL path, partition instances by port, and what is wrong with them."""
    problems = []
    macros = find_instances(read_modules(partition_netlist), PARTITION, MACRO_CELL)
    partitions = find_instances(read_modules(top_netlist), TOP, PARTITION)

    # a flat netlist keeps the RTL hierarchy in escaped names with dots
    local = {}
    for name in macros:
        local.setdefault(name.replace(".", "/"), []).append(name)
    expected = {row["new_instance"] for row in rows()}
    for path in sorted(set(local) - expected):
        problems.append(f"{partition_netlist}: {MACRO_CELL} {local[path][0]} is not a macro of the remap")
    for path in sorted(expected - set(local)):
        problems.append(f"{partition_netlist}: no {MACRO_CELL} at {path}")
    for path, names in sorted(local.items()):
        if len(names) > 1:
            problems.append(f"{partition_netlist}: {path} appears {len(names)} times")
    if len(macros) != BANKS * MACROS_PER_BANK:
        problems.append(f"{partition_netlist}: {len(macros)} {MACRO_CELL} instances, "
                        f"expected {BANKS * MACROS_PER_BANK}")

    ports = {}
    for name in partitions:
        found = re.fullmatch(r"u_port(\d+)", name)
        if not found:
            problems.append(f"{top_netlist}: {PARTITION} instance {name} is not named u_port<port>")
            continue
        ports.setdefault(int(found.group(1)), []).append(name)
    if sorted(ports) != list(range(PORTS)) or len(partitions) != PORTS:
        problems.append(f"{top_netlist}: {PARTITION} instances {', '.join(partitions) or 'none'}, "
                        f"expected u_port0 to u_port{PORTS - 1}")
    local = {path: names[0] for path, names in local.items()}
    ports = {port: names[0] for port, names in ports.items()}
    return local, ports, problems


# table

def csv_block(title, header, table):
    lines = [",".join(header)] + [",".join(str(row[name]) for name in header) for row in table]
    return f".. csv-table:: {title}\n   :header-rows: 1\n\n" + "".join(f"   {line}\n" for line in lines)


def write_table(local, ports, partition_netlist, top_netlist):
    port_rows = []
    for row in rows():
        row["netlist_instance"] = local.get(row["new_instance"], "")
        port_rows.append(row)
    block_rows = []
    for port, partition in sorted(ports.items()):
        for row in sorted(port_rows, key=lambda row: (row["bank"], row["macro"])):
            block_rows.append({"port": port, "bank": row["bank"], "macro": row["macro"],
                               "word_bits": row["word_bits"], "instance": f"{partition}/{row['netlist_instance']}"})
    header = ["old_macro", "old_bits", "old_addresses", "word_bits", "new_instance", "netlist_instance",
              "new_rows", "new_bits"]
    return (f".. Generated by scripts/memory_remap.py (make remap) from {partition_netlist} and {top_netlist}. "
            "Do not edit.\n\n"
            + csv_block(PORT_TITLE, header, port_rows) + "\n"
            + csv_block(BLOCK_TITLE, ["port", "bank", "macro", "word_bits", "instance"], block_rows))


def read_table(path):
    tables = {}
    title = None
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\.\. csv-table::\s*(.*)", line)
        if found:
            title = found.group(1)
            tables[title] = []
        elif title is not None and line.startswith("   ") and not line.strip().startswith(":"):
            tables[title].append(line[3:])
    return {title: list(csv.DictReader(lines)) for title, lines in tables.items()}


def check(table, local, ports, text):
    problems = []
    path = ROOT / table
    if not path.is_file():
        return [f"{table} is missing"]
    tables = read_table(path)
    for title in (PORT_TITLE, BLOCK_TITLE):
        if title not in tables:
            problems.append(f"{table}: no table '{title}'")
    if problems:
        return problems

    port_names = [row.get("netlist_instance", "") for row in tables[PORT_TITLE]]
    block_names = [row.get("instance", "") for row in tables[BLOCK_TITLE]]
    netlist_local = set(local.values())
    netlist_full = {f"{partition}/{name}" for partition in ports.values() for name in netlist_local}
    listed = (("in the table but in no partition macro", set(port_names) - netlist_local),
              ("partition macros missing from the table", netlist_local - set(port_names)),
              ("in the table but in neither netlist", set(block_names) - netlist_full),
              ("macros of the block missing from the table", netlist_full - set(block_names)),
              ("listed more than once", {name for name in block_names if block_names.count(name) > 1}))
    for heading, names in listed:
        if names:
            shown = sorted(name or "(blank)" for name in names)
            more = f" and {len(shown) - 8} more" if len(shown) > 8 else ""
            problems.append(f"{table}: {heading} ({len(shown)}): {', '.join(shown[:8])}{more}")
    if len(port_names) != BANKS * MACROS_PER_BANK:
        problems.append(f"{table}: {len(port_names)} macros of one port, expected {BANKS * MACROS_PER_BANK}")
    if len(block_names) != PORTS * BANKS * MACROS_PER_BANK:
        problems.append(f"{table}: {len(block_names)} macros in the block, "
                        f"expected {PORTS * BANKS * MACROS_PER_BANK}")
    if not problems and path.read_text() != text:
        problems.append(f"{table} differs from what 'make remap' writes from these netlists")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="-")
    parser.add_argument("--check", action="store_true", help="hold the committed table to both final netlists")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--partition-netlist", default=PARTITION_NETLIST)
    parser.add_argument("--top-netlist", default=TOP_NETLIST)
    arguments = parser.parse_args()

    for path in (arguments.partition_netlist, arguments.top_netlist):
        if not (ROOT / path).is_file():
            sys.exit(f"memory remap: {path} is missing, nothing written or checked")
    local, ports, problems = netlist_names(ROOT / arguments.partition_netlist, ROOT / arguments.top_netlist)
    text = write_table(local, ports, arguments.partition_netlist, arguments.top_netlist)

    if arguments.check:
        problems += check(arguments.table, local, ports, text)
        for problem in problems:
            print(f"memory remap: {problem}")
        if problems:
            sys.exit(f"memory remap: FAIL, {arguments.table} and the final netlists differ")
        print(f"memory remap: pass, {len(local) * len(ports)} macros of {arguments.table} match "
              f"{arguments.partition_netlist} and {arguments.top_netlist}")
        return

    if problems:
        for problem in problems:
            print(f"memory remap: {problem}")
        sys.exit("memory remap: FAIL, no table written")
    if arguments.output == "-":
        sys.stdout.write(text)
    else:
        (ROOT / arguments.output).write_text(text)


if __name__ == "__main__":
    main()
