#!/usr/bin/env python3
"""Runs each of the project's own checks on a bad input made here, and passes only if every one fails."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORK = ROOT / "build/selftest"
PLACED = ROOT / "build/bag_port/5_place.def"
FLOORPLAN = ROOT / "build/bag_port/1_floorplan.def"


def pin_moved():
    # ingress bit 5 takes the place of egress bit 5, on the north edge
    text = PLACED.read_text()
    placed = {}
    for name in ("ig_tdata[5]", "eg_data[5]"):
        found = re.search(r"- " + re.escape(name) + r" \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.S)
        placed[name] = found
    source, target = placed["ig_tdata[5]"], placed["eg_data[5]"]
    moved = source.group(0).replace(f"( {source.group(1)} {source.group(2)} ) {source.group(3)}",
                                    f"( {target.group(1)} {target.group(2)} ) {target.group(3)}")
    path = WORK / "pin_moved.def"
    path.write_text(text.replace(source.group(0), moved))
    return ["python3", "scripts/check_floorplan.py", "--def", str(path), "--floorplan", str(FLOORPLAN)]


def withdrawn_macro():
    folder = WORK / "withdrawn"
    folder.mkdir(exist_ok=True)
    text = FLOORPLAN.read_text()
    instance = re.search(r"- (\S+) fakeregfile_128x64 ", text)
    (folder / "floorplan.def").write_text(text.replace(instance.group(0), f"- {instance.group(1)} fakeram_256x128 ", 1))
    return ["python3", "scripts/check_withdrawn_macro.py", "--build", str(folder)]


def gate_without_reset():
    # the egress clock gate loses the reset term of its enable
    folder = WORK / "rtl_gate_without_reset"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder)
    framer = folder / "bag_framer.sv"
    text = framer.read_text()
    line = "assign egress_load = send | eg_valid | reset;"
    if line not in text:
        raise SystemExit(f"selftest: '{line}' not found in rtl/bag_framer.sv")
    framer.write_text(text.replace(line, "assign egress_load = send | eg_valid;"))
    return ["make", "-s", "four_state_on", f"RTL={folder}", f"BUILD_CHECK={WORK / 'four_state'}"]


def ingress_one_entry():
    # the ingress buffer takes a beat only when it is empty, so tready falls every other cycle
    folder = WORK / "rtl_ingress_one_entry"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder)
    ingress = folder / "bag_ingress.sv"
    text = ingress.read_text()
    line = "ready <= ~count_next[1];"
    if line not in text:
        raise SystemExit(f"selftest: '{line}' not found in rtl/bag_ingress.sv")
    ingress.write_text(text.replace(line, "ready <= (count_next == 2'd0);"))
    return ["make", "-s", "throughput_on", f"RTL={folder}", f"BUILD_CHECK={WORK / 'throughput'}"]


def chain_cut():
    # one flop's scan input is taken off its net
    text = PLACED.read_text()
    nets = text.index("\nNETS ")
    found = re.search(r" \( (\S+) SI \)", text[nets:])
    path = WORK / "chain_cut.def"
    path.write_text(text[:nets] + text[nets:].replace(found.group(0), "", 1))
    return ["make", "-s", "scan_shift_on", f"DEF={path}", f"BUILD_CHECK={WORK / 'scan_shift'}"]


def die_narrower():
    # the placed partition's die loses one site on its east edge
    text = PLACED.read_text()
    found = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    narrower = found.group(0).replace(f"( {found.group(3)} ", f"( {int(found.group(3)) - 54} ", 1)
    path = WORK / "die_narrower.def"
    path.write_text(text.replace(found.group(0), narrower, 1))
    return ["python3", "scripts/check_floorplan.py", "--def", str(path), "--floorplan", str(FLOORPLAN)]


PARTITION_SIZE = (138.672, 126.36)
TOP_DIE = (664.2, 332.1)


def top_stand_in(name, column_shift=0.0, pin_to_north=None, die_shrink=0.0):
    """A small top DEF with the frozen floorplan and every pin, checked clean before the fault goes in."""
    folder = WORK / "top"
    folder.mkdir(exist_ok=True)
    lef = folder / "bag_port.lef"
    lef.write_text("VERSION 5.8 ;\nMACRO bag_port\n  CLASS BLOCK ;\n  SIZE %.3f BY %.3f ;\nEND bag_port\nEND LIBRARY\n"
                   % PARTITION_SIZE)

    def write(path, shift, moved, shrink):
        components = []
        for port in range(8):
            column = port // 2
            x = 70.632 + column * (PARTITION_SIZE[0] + 10.8) + (shift if column else 0.0)
            y = 19.44 if port % 2 == 0 else 186.3
            components.append(f"    - u_port{port} bag_port + FIXED ( {round(x * 1000)} {round(y * 1000)} ) N ;")

        ingress = [("tdata", 512), ("tkeep", 64), ("tuser", 18), ("tvalid", 0), ("tlast", 0), ("tready", 0)]
        egress = [("data", 512), ("valid", 0), ("sob", 0), ("eob", 0), ("eop", 0), ("mty", 6)]
        west = [("clk_core", 0), ("clk_ring", 0), ("rst_core_n", 0), ("rst_ring_n", 0), ("ts_sync", 0),
                ("scan_en", 0), ("ring_in_data", 8), ("ring_in_valid", 0), ("ring_out_data", 8),
                ("ring_out_valid", 0), ("scan_in", 5), ("scan_out", 5)]
        places = []
        for port in range(8):
            for prefix, fields, y in ((f"ig{port}_", ingress, 0.042), (f"eg{port}_", egress, TOP_DIE[1] - 0.042)):
                names = [prefix + field + (f"[{bit}]" if width else "") for field, width in fields
                         for bit in range(max(width, 1))]
                places += [(pin, 20 + 75 * port + 0.1 * index, y, "M5") for index, pin in enumerate(names)]
        names = [field + (f"[{bit}]" if width else "") for field, width in west for bit in range(max(width, 1))]
        places += [(pin, 0.042, 100 + 0.5 * index, "M4") for index, pin in enumerate(names)]

        # partition chains: column 0 on the west edge, the others beside their column
        for port in range(8):
            column = port // 2
            left = 70.632 + column * (PARTITION_SIZE[0] + 10.8) + (shift if column else 0.0)
            chains = [f"scan_{kind}[{5 + 6 * port + chain}]" for chain in range(6) for kind in ("in", "out")]
            for index, pin in enumerate(chains):
                if column == 0:
                    places.append((pin, 0.042, 20 + 160 * (port % 2) + 0.5 * index, "M4"))
                else:
                    y = 0.042 if port % 2 == 0 else TOP_DIE[1] - 0.042
                    places.append((pin, left - 5 + 0.1 * index, y, "M5"))

        pins = []
        for pin, x, y, layer in places:
            if pin == moved:
                y = TOP_DIE[1] - 0.042
            pins.append(f"    - {pin} + NET {pin} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                        f"        + LAYER {layer} ( -12 -42 ) ( 12 42 )\n"
                        f"        + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
        path.write_text("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN bag_top ;\n"
                        "UNITS DISTANCE MICRONS 1000 ;\n"
                        f"DIEAREA ( 0 0 ) ( {round((TOP_DIE[0] - shrink) * 1000)} {round(TOP_DIE[1] * 1000)} ) ;\n"
                        "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 12260 BY 1 STEP 54 0 ;\n"
                        "ROW ROW_1221 asap7sc7p5t 1080 330750 FS DO 12260 BY 1 STEP 54 0 ;\n"
                        f"COMPONENTS 8 ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
                        f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")

    # the fault must be the only thing that the check finds
    clean = folder / "clean.def"
    write(clean, 0.0, None, 0.0)
    command = ["python3", "scripts/check_top.py", "--def", str(clean), "--lef", str(lef)]
    if subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL).returncode != 0:
        raise SystemExit(f"selftest: the clean top stand-in fails, see {' '.join(command)}")
    path = folder / f"{name}.def"
    write(path, column_shift, pin_to_north, die_shrink)
    return ["python3", "scripts/check_top.py", "--def", str(path), "--lef", str(lef)]


def top_channel_wide():
    # columns 1 to 3 move 3.2 um east, so the first channel is 14 um
    return top_stand_in("channel_wide", column_shift=3.2)


def top_pin_on_north():
    return top_stand_in("pin_on_north", pin_to_north="ig5_tvalid")


def top_die_narrower():
    return top_stand_in("die_narrower", die_shrink=0.054)


def slvt_over_limit():
    # every second logic cell of the placed partition becomes its SLVT twin
    text = PLACED.read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    count = [0]

    def rename(found):
        if re.match(r"(FILLER|DECAP|TAPCELL)", found.group(2)):
            return found.group(0)
        count[0] += 1
        return found.group(1) + found.group(2) + ("_ASAP7_75t_SL" if count[0] % 2 else found.group(3))

    components = re.sub(r"(\n\s*- \S+ )(\w+)(_ASAP7_75t_(?:L|R))\b", rename, text[start:end])
    path = WORK / "slvt_over_limit.def"
    path.write_text(text[:start] + components + text[end:])
    return ["python3", "scripts/check_slvt.py", "--def", str(path)]


def ir_report(folder, name, vdd_mv, vss_mv):
    """A sign-off report of a level's ir check, with the voltages of its two rails."""
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "ir").mkdir(parents=True)
    worst = max(vdd_mv, vss_mv)
    figures = {"ir_drop_pct": {"value": worst / 7.0}, "ir_drop_mv": {"value": worst}}
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{drop / 7.0:.3f} %"}
             for rail, drop in (("VDD", vdd_mv), ("VSS", vss_mv))]
    report = {"name": name, "not_run": [], "figures": {key: value["value"] for key, value in figures.items()},
              "checks": {"ir": {"status": "pass", "items": items, "figures": figures, "notes": []}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1))
    header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
    (folder / "ir/VDD.voltage.csv").write_text(header + f"a,VDD,M1,1,1,0.7\nb,VDD,M1,2,1,{0.7 - vdd_mv / 1000:.6f}\n")
    (folder / "ir/VSS.voltage.csv").write_text(header + f"a,VSS,M1,1,1,0.0\nb,VSS,M1,2,1,{vss_mv / 1000:.6f}\n")
    return folder / "report.json"


def ir_over_sum():
    # VSS drops 0.5% in the partition and 2.6% at the top, 3.1% in all
    partition = ir_report(WORK / "ir/partition", "bag_port", 3.0, 3.5)
    clean = ir_report(WORK / "ir/top_clean", "bag_top", 15.0, 17.0)
    command = ["python3", "scripts/ir_sum.py", "--partition", str(partition), "--top", str(clean)]
    if subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL).returncode != 0:
        raise SystemExit(f"selftest: the clean IR stand-ins fail, see {' '.join(command)}")
    top = ir_report(WORK / "ir/top", "bag_top", 15.0, 18.2)
    return ["python3", "scripts/ir_sum.py", "--partition", str(partition), "--top", str(top)]


def pins_swapped():
    """A top DEF with every pin where the plan puts it, since continuous integration routes no top. Its table is
    written and checked clean, then ig3_tlast and ig4_tlast trade places."""
    folder = WORK / "pins"
    folder.mkdir(exist_ok=True)
    die = (664200, 332100)
    ingress = [("tdata", 512), ("tkeep", 64), ("tuser", 18), ("tvalid", 0), ("tlast", 0), ("tready", 0)]
    egress = [("data", 512), ("valid", 0), ("sob", 0), ("eob", 0), ("eop", 0), ("mty", 6)]
    west = [("clk_core", 0), ("clk_ring", 0), ("rst_core_n", 0), ("rst_ring_n", 0), ("ts_sync", 0), ("scan_en", 0),
            ("ring_in_data", 8), ("ring_in_valid", 0), ("ring_out_data", 8), ("ring_out_valid", 0),
            ("scan_in", 53), ("scan_out", 53)]

    def names(prefix, fields):
        return [prefix + field + (f"[{bit}]" if width else "")
                for field, width in fields for bit in range(max(width, 1))]

    places = {}
    for port in range(8):
        for prefix, fields, y in ((f"ig{port}_", ingress, 42), (f"eg{port}_", egress, die[1] - 42)):
            for index, name in enumerate(names(prefix, fields)):
                places[name] = (20000 + 75000 * port + 96 * index, y, "M5 ( -12 -42 ) ( 12 42 )")
    for index, name in enumerate(names("", west)):
        places[name] = (42, 100000 + 96 * index, "M4 ( -42 -12 ) ( 42 12 )")

    def write(path):
        pins = [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER {shape}\n"
                f"        + PLACED ( {x} {y} ) N ;" for name, (x, y, shape) in places.items()]
        path.write_text("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN bag_top ;\n"
                        f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n"
                        f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\nEND DESIGN\n")

    clean = folder / "clean.def"
    table = folder / "pins_bag_top.rst"
    write(clean)
    stand_in = ["--level", "bag_top", "--def", str(clean), "--table", str(table)]
    for command in (["python3", "scripts/pin_table.py"] + stand_in,
                    ["python3", "scripts/pin_table.py", "--check"] + stand_in):
        if subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL).returncode != 0:
            raise SystemExit(f"selftest: the clean pin stand-in fails, see {' '.join(command)}")
    path = folder / "swapped.def"
    places["ig3_tlast"], places["ig4_tlast"] = places["ig4_tlast"], places["ig3_tlast"]
    write(path)
    return ["python3", "scripts/pin_table.py", "--check", "--level", "bag_top", "--def", str(path),
            "--table", str(table)]


def remap_macro_renamed():
    """Netlists of both levels with only the macros and partitions, checked clean before one macro is renamed."""
    folder = WORK / "remap"
    folder.mkdir(exist_ok=True)
    macros = [f"u_buffer.u_bank{bank}_macro{macro}.u_macro" for bank in range(2) for macro in range(8)]

    def write(path, module, cell, instances):
        lines = [f" {cell} \\{name}  (.clk(clk_core));" for name in instances]
        path.write_text(f"module {module} (clk_core);\n input clk_core;\n" + "\n".join(lines) + "\nendmodule\n")

    partition, top, table = folder / "bag_port.v", folder / "bag_top.v", folder / "memory_remap_table.rst"
    write(partition, "bag_port", "fakeregfile_128x64", macros)
    write(top, "bag_top", "bag_port", [f"u_port{port}" for port in range(8)])
    netlists = ["--partition-netlist", str(partition), "--top-netlist", str(top)]
    for command in (["python3", "scripts/memory_remap.py", "--output", str(table)] + netlists,
                    ["python3", "scripts/memory_remap.py", "--check", "--table", str(table)] + netlists):
        if subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL).returncode != 0:
            raise SystemExit(f"selftest: the clean remap stand-in fails, see {' '.join(command)}")
    write(partition, "bag_port", "fakeregfile_128x64", [name.replace("bank1_macro5.u_macro", "bank1_macro5.u_spare")
                                                        for name in macros])
    return ["python3", "scripts/memory_remap.py", "--check", "--table", str(table)] + netlists


def flat_reference_in_partition():
    # the ring port delays count from a ring register inside u_port1, 148 ps ahead of the top's own at SS
    netlist = ROOT / "build/signoff/bag_port/layout/final.v"
    found = re.search(r"\\(u_ring_node\.read_value\[\d+\]\$_\w+) ", netlist.read_text()) if netlist.is_file() else None
    if not found:
        raise SystemExit(f"selftest: no ring register u_ring_node.read_value in {netlist}")
    folder = WORK / "flat_constraints"
    folder.mkdir(exist_ok=True)
    line = "set ring_outside [at_mean_arrival clk_ring]"
    reference = f"set ring_outside [list -clock clk_ring -reference_pin [get_pins {{u_port1/{found.group(1)}/CLK}}]]"
    for mode in ("func", "shift"):
        text = (ROOT / f"constraints/bag_top.{mode}.sdc").read_text()
        if line not in text:
            raise SystemExit(f"selftest: '{line}' not found in constraints/bag_top.{mode}.sdc")
        (folder / f"bag_top.{mode}.sdc").write_text(text.replace(line, reference))

    # Flat timing also fails on the real outputs while they miss timing, so this case stands only if every
    # one of the four sessions fails on the reference.
    log = WORK / "flat_timing.log"
    check = f"make -s flat_timing FLAT_TIMING_CONSTRAINTS={folder} FLAT_TIMING_BUILD={WORK / 'flat_timing'}"
    return ["bash", "-c", f"{check} > {log}; cat {log}; "
            f"test $(grep -c 'clk_ring port delays count from u_port1/' {log}) -lt 4"]


HANDOFF = ROOT / "build/handoff"


def handoff_truncated_liberty():
    # the top's SS timing view is cut off halfway, the other views stay as made
    if not (HANDOFF / "SHA256SUMS").is_file():
        raise SystemExit(f"selftest: no hand-off in {HANDOFF}, run make handoff first")
    folder = WORK / "handoff"
    shutil.rmtree(folder, ignore_errors=True)
    for path in HANDOFF.rglob("*"):
        relative = path.relative_to(HANDOFF)
        if path.is_file() and relative.parts[0] != "work":
            (folder / relative).parent.mkdir(parents=True, exist_ok=True)
            (folder / relative).symlink_to(path.resolve())
    liberty = folder / "bag_top/bag_top_ss.lib"
    text = liberty.read_bytes()
    liberty.unlink()
    liberty.write_bytes(text[:len(text) // 2])
    return ["make", "-s", "handoff_check_on", f"HANDOFF_ON={folder}", f"BUILD_CHECK={WORK / 'handoff_check'}"]


def ir_spread_one_bump():
    # each rail is fed from its first bump point alone
    bumps = (ROOT / "signoff/bag_top.bumps.toml").read_text()
    kept = []
    for rail in ("VDD", "VSS"):
        found = re.search(r"^sources\." + rail + r" = \[\n\s*(\[[^\]]*\]),", bumps, re.M)
        if not found:
            raise SystemExit(f"selftest: no {rail} sources in signoff/bag_top.bumps.toml")
        kept.append(f"sources.{rail} = [{found.group(1)}]")
    path = WORK / "one_bump.toml"
    path.write_text("[power]\n" + "\n".join(kept) + "\n")
    return ["make", "-s", "ir_spread", f"IR_SPREAD_ARGS=--bumps {path} --build {WORK / 'ir_spread'}"]


def mutant_changes_output():
    # a mutant of the counters' pad gate that loses pad events: the equivalence proof must refuse it
    return ["make", "-s", "mutant_proofs_on", "CASE=bad_counters_pad_gate_off"]


def invariant_false():
    # an invariant that destination 1's tail never moves: the invariant proof must refuse it
    return ["make", "-s", "mutant_proofs_on", "CASE=bad_packer_tail_fixed"]


def vias_too_close():
    # two pairs of V4 cuts, 24 nm apart face to face and 20 nm by 20 nm apart corner to corner, beside
    # a pair at exactly the rule's 33 nm and one cut on each other layer
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("vias_too_close")
    nm = 4

    def cut(layer, x, y, size=24):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(x * nm, y * nm, (x + size) * nm, (y + size) * nm))

    cut(45, 0, 0)
    cut(45, 0, 48)
    cut(45, 1000, 0)
    cut(45, 1044, 44)
    cut(45, 2000, 0)
    cut(45, 2057, 0)
    for layer in (21, 25, 35):
        cut(layer, 0, 0, 18)
    cut(55, 0, 0)
    cut(65, 0, 0, 32)
    cut(75, 0, 0, 32)
    path = WORK / "vias_too_close.gds"
    layout.write(str(path))
    return ["python3", "scripts/via_spacing.py", "--gds", str(path)]


CASES = [
    ("floorplan check, an ingress pin on the north edge", pin_moved),
    ("floorplan check, a die one site narrower", die_narrower),
    ("withdrawn macro check, a 256x128 macro in a floorplan", withdrawn_macro),
    ("four-state check, a clock gate enable without its reset term", gate_without_reset),
    ("sustained workload, an ingress buffer that takes a beat only when empty", ingress_one_entry),
    ("scan shift check, a flop cut out of its chain", chain_cut),
    ("top floorplan check, a 14 um channel", top_channel_wide),
    ("top floorplan check, an ingress pin on the north edge", top_pin_on_north),
    ("top floorplan check, a die one site narrower", top_die_narrower),
    ("SLVT check, half the partition's cells renamed to SLVT", slvt_over_limit),
    ("IR sum, 3.1% on VSS over the two levels", ir_over_sum),
    ("pin table check, two ingress pins of ports 3 and 4 swapped", pins_swapped),
    ("via spacing check, V4 cuts 24 nm apart face to face and 28 nm corner to corner", vias_too_close),
    ("memory remap check, a partition macro renamed", remap_macro_renamed),
    ("mutant proofs, a mutant that loses pad events", mutant_changes_output),
    ("mutant proofs, a false invariant on destination 1's tail", invariant_false),
]

# cases that need the sign-off outputs of both levels and the hand-off views, run after them (--signoff)
SIGNOFF_CASES = [
    ("flat timing check, ring port delays counted from a partition register", flat_reference_in_partition),
    ("hand-off read-back, the top's SS Liberty cut off halfway", handoff_truncated_liberty),
    ("IR with the partitions' current spread, one bump a rail", ir_spread_one_bump),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="store_true", help="the cases that need the sign-off outputs")
    arguments = parser.parse_args()
    WORK.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, make in SIGNOFF_CASES if arguments.signoff else CASES:
        command = make()
        log = WORK / (re.sub(r"\W+", "_", name) + ".log")
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
        # the planted macro must not stay where the real check looks
        shutil.rmtree(WORK / "withdrawn", ignore_errors=True)
        last = (log.read_text(errors="replace").strip().splitlines() or [""])[-1]
        if status != 0:
            passed += 1
            print(f"{name}: failed as it should (exit {status}): {last}")
        else:
            failed += 1
            print(f"{name}: PASSED ON A BAD INPUT, see {log}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
