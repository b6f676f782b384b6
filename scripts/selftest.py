#!/usr/bin/env python3
"""Runs each of the project's own checks on a bad input made here, and passes only if every one fails."""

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


def chain_cut():
    # one flop's scan input is taken off its net
    text = PLACED.read_text()
    nets = text.index("\nNETS ")
    found = re.search(r" \( (\S+) SI \)", text[nets:])
    path = WORK / "chain_cut.def"
    path.write_text(text[:nets] + text[nets:].replace(found.group(0), "", 1))
    return ["make", "-s", "scan_shift_on", f"DEF={path}", f"BUILD_CHECK={WORK / 'scan_shift'}"]


CASES = [
    ("floorplan check, an ingress pin on the north edge", pin_moved),
    ("withdrawn macro check, a 256x128 macro in a floorplan", withdrawn_macro),
    ("four-state check, a clock gate enable without its reset term", gate_without_reset),
    ("scan shift check, a flop cut out of its chain", chain_cut),
]


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, make in CASES:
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
