#!/usr/bin/env python3
"""Continuous integration: every step in order, each with its own log under build/ci/."""

import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# A later step may rest on an earlier one's build, so every step runs even after a failure and
# reports for itself.
STEPS = [
    ("function", ["make", "function"]),
    ("bag_port_place", ["make", "bag_port_place"]),
    ("bag_port_check", ["make", "bag_port_check"]),
    ("bag_port_equiv", ["make", "bag_port_equiv"]),
    ("bag_top_check_synth", ["make", "bag_top_check_synth", "BAG_PORT_VIEW_SOURCE=5_place"]),
    ("withdrawn_macro", ["make", "withdrawn_macro"]),
    ("four_state", ["make", "four_state"]),
    ("scan_shift", ["make", "scan_shift"]),
    ("mutant_proofs", ["make", "mutant_proofs"]),
    ("own_checks_fail", ["python3", "scripts/selftest.py"]),
]


def main():
    logs = ROOT / "build/ci"
    logs.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, command in STEPS:
        log = logs / f"{name}.log"
        start = time.monotonic()
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
        seconds = time.monotonic() - start
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
        verdict = "pass" if status == 0 else f"FAIL (exit {status})"
        print(f"{name}: {verdict}, {seconds:.0f} s")
        for line in tail:
            print(f"    {line}")
        sys.stdout.flush()
        if status == 0:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
