#!/usr/bin/env python3
"""Runs the testbench's sustained workload on an RTL folder and prints its rate figures."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$", re.MULTILINE)
BENCH_FILES = ["models/fakeregfile_128x64.sv", "tb/kit_cells.sv", "model/bag_model.sv", "tb/bag_tb.sv"]
RATES = ["port_gbps", "sustained_gbps", "accepted_gbps", "sustained_own_slot_gbps", "accepted_own_slot_gbps"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_CHECK"),
                        help="command with {files}, {top} and {seed} (default: $SIMULATE_CHECK)")
    parser.add_argument("--rtl", default=ROOT / "rtl", help="RTL folder (default: rtl/)")
    parser.add_argument("--build", default=ROOT / "build/checks/throughput", help="build folder")
    parser.add_argument("--keep-going", action="store_true", help="run to the end past the bench's error limit")
    args = parser.parse_args()
    if not args.simulator:
        sys.exit("throughput: fail, no simulator command (--simulator or SIMULATE_CHECK)")

    # the design's own file order, with the RTL taken from the folder given
    design = json.loads((ROOT / "design.json").read_text())
    rtl = pathlib.Path(args.rtl).resolve()
    sources = [rtl / pathlib.Path(name).name for name in design["files"]] + [ROOT / name for name in BENCH_FILES]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit(f"throughput: fail, missing sources {' '.join(missing)}")
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    files = build / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources))

    period = design["clocks"][0]["period_ns"]
    words = shlex.split(args.simulator.format(files=files, top=design["bench"]["top"], seed=1))
    words += ["+test=workload", "+seed=1"] + (["+keep_going"] if args.keep_going else []) + [f"+period_ns={period}"]
    log = build / "workload.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(words, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    text = log.read_text(errors="replace")
    figures = dict(FIGURE.findall(text))
    for line in text.splitlines():
        if re.match(r"^(workload|shortest) slot", line):
            print(line)
    missing = [name for name in RATES if name not in figures]
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    print(" ".join(f"{name}={figures[name]}" for name in RATES if name in figures))
    if missing:
        print(f"throughput: fail, the run printed no {', '.join(missing)} (exit {status}), see {log}")
        sys.exit(1)
    low = float(figures["port_gbps"]) < 544.0
    verdict = "pass" if passed and not low else "fail"
    print(f"throughput: {verdict}, run {'passed' if passed else 'failed'} (exit {status}), "
          f"per-cycle rate {figures['port_gbps']} Gb/s against 544, log {log}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
