#!/usr/bin/env python3
"""Static IR drop of the top with each partition's current drawn on its own M6 straps where its cells and
macros draw it, in place of the sign-off command's single line of nodes through the partition's centre,
and the sum with the partition's own drop on each rail."""

import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys
import tomllib

import ir_sum

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/ir_spread.tcl"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_SRAM_1x_220121a.lef", "fakeregfile_128x64.lef"]
TECH_LEF = "asap7_tech_1x_201209.lef"
RAILS = {"VDD": "power", "VSS": "ground"}
SUPPLY_VOLTS = 0.7
PARTITION = "bag_port"

# Taps sit every 2.7 um along each partition strap, about half the step of the top's M7 straps of a rail.
TAP_STEP_UM = 2.7

# Each bump point feeds a square as wide as an M9 strap.
SOURCE_SIZE_UM = 2.0


class Unusable(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error}")


def layer_ohms():
    """Sheet resistance of each layer and resistance of each cut, in ohms, from the platform's wire RC.

    The platform gives each routing layer's resistance per micron at its minimum width, and each cut's
    resistance, in kilohms. M8 and M9 have no value there and take M7's, which is higher than the
    extraction rules' 0.34 and 0.36 ohm a square."""
    text = read(PLATFORM / "setRC.tcl")
    tech = read(PLATFORM / "lef" / TECH_LEF)
    ohms = {}
    for layer, value in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+)", text):
        width = re.search(rf"^LAYER {layer}\s*$.*?^\s*WIDTH ([\d.]+) ;", tech, re.S | re.M)
        if not width:
            raise Unusable(f"no width of {layer} in {TECH_LEF}")
        ohms[layer] = float(value) * 1000.0 * float(width.group(1))
    for via, value in re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", text):
        ohms[via] = float(value) * 1000.0
    missing = [layer for layer in [f"M{n}" for n in range(1, 8)] + [f"V{n}" for n in range(1, 9)] if layer not in ohms]
    if missing:
        raise Unusable(f"no resistance of {', '.join(missing)} in setRC.tcl")
    ohms["M8"] = ohms["M9"] = ohms["M7"]
    ohms["V0"] = 0.0
    return ohms


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def components(def_text):
    """Name, master and lower-left corner in microns of each placed component."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.S | re.M)
    if not section:
        raise Unusable("the partition's DEF has no COMPONENTS")
    placed = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section.group(1), re.S | re.M):
        placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return placed


def straps(lef_text, rail):
    """M6 rectangles of the partition's supply pin, in microns."""
    pin = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", lef_text, re.S | re.M)
    if not pin:
        raise Unusable(f"the partition's LEF has no pin {rail}")
    found = []
    for layer_block in re.split(r"LAYER ", pin.group(1))[1:]:
        layer = layer_block.split()[0]
        if layer != "M6":
            continue
        for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", layer_block):
            found.append(tuple(float(value) for value in rect))
    if not found:
        raise Unusable(f"the partition's pin {rail} has no M6 strap")
    return found


def power_rows(path):
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        return {row["instance"].replace("\\", ""): (row["cell"], float(row["total_w"])) for row in rows}
    except (OSError, KeyError, ValueError) as error:
        raise Unusable(f"cannot read {path}: {error}")


def partition_taps(partition_def, partition_lef, partition_power, sizes):
    """Tap points of each rail, relative to the partition's origin, with the watts each draws."""
    placed = components(read(partition_def))
    lef_text = read(partition_lef)
    power = power_rows(partition_power)
    taps = {}
    for rail in RAILS:
        points = []
        for x0, y0, x1, y1 in straps(lef_text, rail):
            x = x0 + TAP_STEP_UM / 2
            while x < x1:
                points.append((round(x, 3), round((y0 + y1) / 2, 3)))
                x += TAP_STEP_UM
        watts = [0.0] * len(points)
        for name, (cell, total) in power.items():
            if total <= 0.0:
                continue
            if name not in placed:
                raise Unusable(f"{name} of the partition's power report is not in {partition_def}")
            master, left, bottom = placed[name]
            if master not in sizes:
                raise Unusable(f"no LEF size of {master}")
            width, height = sizes[master]
            inside = [index for index, (x, y) in enumerate(points)
                      if left <= x <= left + width and bottom <= y <= bottom + height]
            if not inside:
                centre_x, centre_y = left + width / 2, bottom + height / 2
                inside = [min(range(len(points)),
                              key=lambda index: (points[index][0] - centre_x) ** 2 + (points[index][1] - centre_y) ** 2)]
            for index in inside:
                watts[index] += total / len(inside)
        taps[rail] = [(x, y, w) for (x, y), w in zip(points, watts) if w > 0.0]
    return taps, sum(total for _, total in power.values())


def bump_points(path):
    try:
        power = tomllib.loads(read(path))["power"]["sources"]
        return {rail: [(layer, float(x), float(y)) for layer, x, y in power[rail]] for rail in RAILS}
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Unusable(f"cannot read the bumps in {path}: {error}")


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def write_inputs(args, work):
    lefs = [PLATFORM / "lef" / TECH_LEF] + [PLATFORM / "lef" / name for name in CELL_LEFS] + [pathlib.Path(args.partition_lef)]
    sizes = macro_sizes(lefs[1:-1])
    taps, partition_watts = partition_taps(args.partition_def, args.partition_lef, args.partition_power, sizes)
    top = {name: watts for name, (cell, watts) in power_rows(args.top_power).items() if cell != PARTITION}
    sources = bump_points(args.bumps)

    tap_lef = work / "spread_taps.lef"
    tap_lef.write_text("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n" + "".join(
        f"MACRO spread_tap_{rail}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;\n"
        f"  PIN {rail}\n    DIRECTION INOUT ;\n    USE {kind.upper()} ;\n    PORT\n      LAYER M6 ;\n"
        f"        RECT 0 0 0.1 0.1 ;\n    END\n  END {rail}\nEND spread_tap_{rail}\n"
        for rail, kind in RAILS.items()) + "END LIBRARY\n")

    lines = [
        "# generated by scripts/ir_spread.py",
        f"set lefs [list {tcl_list([path.resolve() for path in lefs] + [tap_lef.resolve()])}]",
        f"set top_def {{{pathlib.Path(args.top_def).resolve()}}}",
        f"set layer_ohms [list {' '.join(f'{layer} {value:.6g}' for layer, value in sorted(layer_ohms().items()))}]",
        f"set supply_volts {SUPPLY_VOLTS}",
        f"set partition_master {PARTITION}",
        f"set source_size {SOURCE_SIZE_UM}",
        "set top_watts [dict create " + " ".join(f"{{{name}}} {watts:.6g}" for name, watts in top.items()) + "]",
        "set taps [dict create " + " ".join(
            f"{rail} [list " + " ".join(f"{x} {y} {w:.6g}" for x, y, w in taps[rail]) + "]" for rail in RAILS) + "]",
        "set sources [dict create " + " ".join(
            f"{rail} [list " + " ".join(f"{layer} {x} {y}" for layer, x, y in sources[rail]) + "]" for rail in RAILS) + "]",
    ]
    (work / "inputs.tcl").write_text("\n".join(lines) + "\n")
    return {rail: len(taps[rail]) for rail in RAILS}, partition_watts, sum(top.values())


def worst_drop_mv(path, kind):
    try:
        with open(path, newline="") as table:
            volts = [float(row["Voltage"]) for row in csv.DictReader(table)]
    except (OSError, KeyError, ValueError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    if not volts:
        raise Unusable(f"{path} holds no pins")
    return 1000.0 * (max(volts) if kind == "ground" else SUPPLY_VOLTS - min(volts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/bag_top/final.def")
    parser.add_argument("--top-power", default="build/signoff/bag_top/power/instances.tsv")
    parser.add_argument("--partition-def", default="build/bag_port/final.def")
    parser.add_argument("--partition-lef", default="build/bag_port/bag_port.lef")
    parser.add_argument("--partition-power", default="build/signoff/bag_port/power/instances.tsv")
    parser.add_argument("--bumps", default="signoff/bag_top.bumps.toml")
    parser.add_argument("--limits", default="signoff/bag_top.limits.toml")
    parser.add_argument("--partition-report", default="build/signoff/bag_port/report.json")
    parser.add_argument("--build", default="build/checks/ir_spread")
    parser.add_argument("--layout", required=True, help="command line of the layout tool, which runs a script")
    args = parser.parse_args()

    work = pathlib.Path(args.build)
    work.mkdir(parents=True, exist_ok=True)
    try:
        limit = float(tomllib.loads(read(args.limits))["limits"]["ir_drop_pct"])
        try:
            _, partition_supply_mv, partition_drops = ir_sum.level_drops(args.partition_report)
        except ir_sum.Unusable as error:
            raise Unusable(f"the partition's own drop: {error}")
        tap_counts, partition_watts, top_watts = write_inputs(args, work)
        print(f"ir_spread: top cells {1000 * top_watts:.1f} mW, each partition {1000 * partition_watts:.1f} mW "
              f"on {tap_counts['VDD']} VDD and {tap_counts['VSS']} VSS taps")
        sessions = {}
        for rail in RAILS:
            log = work / f"{rail}.log"
            environment = dict(os.environ, SPREAD_WORK=str(work.resolve()), SPREAD_NET=rail)
            with open(log, "w") as stream:
                sessions[rail] = subprocess.Popen(args.layout.split() + [str(SCRIPT)], env=environment,
                                                  stdout=stream, stderr=subprocess.STDOUT)
        failed = []
        for rail, kind in RAILS.items():
            status = sessions[rail].wait(timeout=3600)
            text = (work / f"{rail}.log").read_text(errors="replace")
            if status != 0 or f"ir_spread done {rail}" not in text or re.search(r"^(Error|\[ERROR)", text, re.M):
                raise Unusable(f"the {rail} session did not finish cleanly (exit {status}), see {work / (rail + '.log')}")
            drop = worst_drop_mv(work / f"{rail}.voltage.csv", kind)
            share = 100.0 * drop / (1000.0 * SUPPLY_VOLTS)
            verdict = "pass" if share <= limit else "FAIL"
            print(f"ir_spread {rail}: worst drop {drop:.2f} mV, {share:.2f}% against {limit}%: {verdict}")
            if share > limit:
                failed.append(rail)
            total = share + 100.0 * partition_drops[rail] / partition_supply_mv
            verdict = "pass" if total <= ir_sum.LIMIT_PCT else "FAIL"
            print(f"ir_spread {rail}: with the partition's own {partition_drops[rail]:.2f} mV, {total:.2f}% "
                  f"against {ir_sum.LIMIT_PCT}% over the two levels: {verdict}")
            if total > ir_sum.LIMIT_PCT:
                failed.append(f"{rail} over the two levels")
    except (Unusable, subprocess.TimeoutExpired) as error:
        print(f"ir_spread: FAIL, the check could not run: {error}")
        sys.exit(1)
    if failed:
        print(f"ir_spread: FAIL on {', '.join(failed)}")
        sys.exit(1)
    print("ir_spread: pass")


if __name__ == "__main__":
    main()
