#!/usr/bin/env python3
"""The full sign-off: both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks."""

import pathlib
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Every step runs and reports for itself, so that one run lists all that is still open. A step starts once
# the steps that it names have ended, so the partition's sign-off runs beside the top's build. The top's
# sign-off waits for the partition's, since both write their figures to the same record file.
STEPS = [
    ("bag_port_build", ["make", "bag_port_gds", "bag_port_views"], []),
    ("bag_top_build", ["make", "bag_top_gds"], ["bag_port_build"]),
    ("bag_port_signoff", ["signoff", "run", "signoff/bag_port.toml", "--record"], ["bag_port_build"]),
    ("bag_top_signoff", ["signoff", "run", "signoff/bag_top.toml", "--record"], ["bag_top_build", "bag_port_signoff"]),
    ("flat_timing", ["make", "flat_timing"], ["bag_port_signoff", "bag_top_signoff"]),
    ("scan_shift_block", ["make", "scan_shift_block"], ["flat_timing"]),
    ("four_state", ["make", "four_state"], ["scan_shift_block"]),
    ("bag_port_floorplan", ["python3", "scripts/check_floorplan.py", "--def", "build/bag_port/final.def",
                            "--floorplan", "build/bag_port/1_floorplan.def"], ["four_state"]),
    ("bag_top_floorplan", ["python3", "scripts/check_top.py", "--def", "build/bag_top/final.def"], ["bag_port_floorplan"]),
    ("via_spacing", ["make", "via_spacing"], ["bag_top_floorplan"]),
    ("slvt_share", ["python3", "scripts/check_slvt.py"], ["via_spacing"]),
    ("ir_drop_sum", ["python3", "scripts/ir_sum.py"], ["slvt_share"]),
    ("ir_spread", ["make", "ir_spread"], ["ir_drop_sum"]),
    ("withdrawn_macro", ["make", "withdrawn_macro"], ["ir_spread"]),
    ("pin_tables", ["make", "pins_check"], ["withdrawn_macro"]),
    ("memory_remap", ["make", "remap_check"], ["pin_tables"]),
    ("handoff", ["make", "handoff"], ["memory_remap"]),
    ("handoff_check", ["make", "handoff_check"], ["handoff"]),
    ("own_checks_fail_after_signoff", ["make", "selftest_signoff"], ["handoff_check"]),
]


def run(name, command, logs, results, lock):
    log = logs / f"{name}.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    tail = log.read_text(errors="replace").strip().splitlines()[-2:]
    with lock:
        print(f"{name}: {'pass' if status == 0 else f'FAIL (exit {status})'}, {time.monotonic() - start:.0f} s")
        for line in tail:
            print(f"    {line}")
        sys.stdout.flush()
        results[name] = status


def main():
    logs = ROOT / "build/full_signoff"
    logs.mkdir(parents=True, exist_ok=True)
    results = {}
    lock = threading.Lock()
    started = {}
    while len(results) < len(STEPS):
        for name, command, after in STEPS:
            if name in started:
                continue
            with lock:
                ready = all(step in results for step in after)
            if ready:
                started[name] = threading.Thread(target=run, args=(name, command, logs, results, lock))
                started[name].start()
        time.sleep(1)
    for thread in started.values():
        thread.join()
    failed = [name for name, _, _ in STEPS if results[name] != 0]
    print(f"{len(STEPS) - len(failed)} passed, {len(failed)} failed{': ' + ', '.join(failed) if failed else ''}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
