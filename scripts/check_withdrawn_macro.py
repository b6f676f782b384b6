#!/usr/bin/env python3
"""Fails if the withdrawn 256x128 memory shape appears in a netlist, a DEF or a floorplan script."""

import argparse
import gzip
import os
import re
import sys

WITHDRAWN = re.compile(r"256x128", re.IGNORECASE)
LAYOUT_SUFFIXES = (".v", ".v.gz", ".def", ".def.gz")


def candidates(build, flow):
    for root, _, files in os.walk(build, followlinks=True):
        for name in files:
            if name.endswith(LAYOUT_SUFFIXES):
                yield os.path.join(root, name)
    for root, _, files in os.walk(flow):
        for name in files:
            if "floorplan" in name:
                yield os.path.join(root, name)


def hits(path):
    opener = gzip.open if path.endswith(".gz") else open
    found = []
    with opener(path, "rt", errors="replace") as text:
        for number, line in enumerate(text, 1):
            if WITHDRAWN.search(line):
                found.append((number, line.strip()[:120]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder of netlists and DEF files")
    parser.add_argument("--flow", default="flow", help="folder of the floorplan scripts")
    arguments = parser.parse_args()

    checked = 0
    failures = 0
    for path in candidates(arguments.build, arguments.flow):
        checked += 1
        for number, line in hits(path):
            failures += 1
            print("FAIL %s:%d: %s" % (path, number, line))
    if checked == 0:
        print("FAIL no netlist, DEF or floorplan script found under %s or %s" % (arguments.build, arguments.flow))
        return 1
    print("withdrawn macro check: %d files, %s" % (checked, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
