#!/usr/bin/env python3
"""The full sign-off: both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks."""

import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Every step runs and reports for itself, so that one run lists all that is still open.
STEPS = [
    ("bag_port_build", ["make", "bag_port_gds", "bag_port_views"]),
    ("bag_top_build", ["make", "bag_top_gds"]),
    ("bag_port_signoff", ["signoff", "run", "signoff/bag_port.toml", "--record"]),
    ("bag_top_signoff", ["signoff", "run", "signoff/bag_top.toml", "--record"]),
    ("flat_timing", ["make", "flat_timing"]),
    ("scan_shift_block", ["make", "scan_shift_block"]),
    ("four_state", ["make", "four_state"]),
    ("bag_port_floorplan", ["python3", "scripts/check_floorplan.py", "--def", "build/bag_port/final.def",
                            "--floorplan", "build/bag_port/1_floorplan.def"]),
    ("bag_top_floorplan", ["python3", "scripts/check_top.py", "--def", "build/bag_top/final.def"]),
    ("slvt_share", ["python3", "scripts/check_slvt.py"]),
    ("ir_drop_sum", ["python3", "scripts/ir_sum.py"]),
    ("ir_spread", ["make", "ir_spread"]),
    ("withdrawn_macro", ["make", "withdrawn_macro"]),
    ("pin_tables", ["make", "pins_check"]),
    ("memory_remap", ["make", "remap_check"]),
    ("handoff", ["make", "handoff"]),
    ("handoff_check", ["make", "handoff_check"]),
    ("own_checks_fail_after_signoff", ["make", "selftest_signoff"]),
]


def main():
    logs = ROOT / "build/full_signoff"
    logs.mkdir(parents=True, exist_ok=True)
    failed = []
    for name, command in STEPS:
        log = logs / f"{name}.log"
        start = time.monotonic()
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
        tail = log.read_text(errors="replace").strip().splitlines()[-2:]
        print(f"{name}: {'pass' if status == 0 else f'FAIL (exit {status})'}, {time.monotonic() - start:.0f} s")
        for line in tail:
            print(f"    {line}")
        sys.stdout.flush()
        if status != 0:
            failed.append(name)
    print(f"{len(STEPS) - len(failed)} passed, {len(failed)} failed{': ' + ', '.join(failed) if failed else ''}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
