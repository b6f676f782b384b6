#!/usr/bin/env python3
"""Four-state reset check of bag_top: no output unknown once its domain's reset has acted."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "four_state_tb"
SUMMARY = re.compile(r"^four-state: (pass|fail), (.*)$", re.MULTILINE)


def source_files(rtl):
    # the package first, then every module of the hierarchy
    rtl = pathlib.Path(rtl).resolve()
    package = rtl / "bag_pkg.sv"
    modules = sorted(path for path in rtl.glob("*.sv") if path != package)
    extras = ["models/fakeregfile_128x64.sv", "tests/four_state/clock_gate.sv",
              "tests/four_state/four_state_tb.sv"]
    return [package] + modules + [ROOT / name for name in extras]


def run_seed(command, build, files, seed):
    log = build / f"seed{seed}.log"
    words = shlex.split(command.format(files=files, top=TOP, seed=seed, build=build))
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    found = SUMMARY.search(log.read_text(errors="replace"))
    if found is None:
        return False, f"no summary line (exit {status}), see {log}", seconds
    passed = status == 0 and found.group(1) == "pass"
    detail = f"{'pass' if passed else 'fail'}, {found.group(2)}"
    if not passed:
        first = next((line for line in log.read_text(errors="replace").splitlines() if "error" in line.lower()), "")
        detail += f", exit {status}, first error: {first.strip()}"
    return passed, detail, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_CHECK"),
                        help="command with {files}, {top} and {seed} (default: $SIMULATE_CHECK)")
    parser.add_argument("--rtl", default=ROOT / "rtl", help="RTL folder (default: rtl/)")
    parser.add_argument("--build", default=ROOT / "build/checks/four_state", help="build folder")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    args = parser.parse_args()
    if not args.simulator:
        sys.exit("four-state check: fail, no simulator command (--simulator or SIMULATE_CHECK)")

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    files = build / "files.f"
    sources = source_files(args.rtl)
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit(f"four-state check: fail, missing sources {' '.join(missing)}")
    files.write_text("".join(f"{path}\n" for path in sources))

    failed = 0
    for seed in args.seeds:
        passed, detail, seconds = run_seed(args.simulator, build, files, seed)
        failed += not passed
        print(f"seed {seed} ({seconds:.1f} s): {detail}", flush=True)

    verdict = "pass" if failed == 0 else "fail"
    print(f"four-state check: {verdict}, {len(args.seeds) - failed} of {len(args.seeds)} seeds passed, logs in {build}")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
