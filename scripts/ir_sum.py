#!/usr/bin/env python3
"""Adds the static IR drop of the partition and the top on each rail and holds the sum to the limit."""

import argparse
import csv
import json
import pathlib
import sys

LIMIT_PCT = 3.0
RAILS = {"VDD": "power", "VSS": "ground"}
MATCH_MV = 0.05


class Unusable(Exception):
    pass


def figure(check, report, name):
    entry = check.get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    if value is None:
        value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unusable("no figure %s" % name)
    return float(value)


def rail_drop(path, kind, supply_mv):
    """Worst drop in mV over the pins of one rail."""
    try:
        with open(path, newline="") as table:
            volts = [float(row["Voltage"]) for row in csv.DictReader(table)]
    except (OSError, KeyError, ValueError) as error:
        raise Unusable("cannot read %s: %s" % (path, error))
    if not volts:
        raise Unusable("%s holds no pins" % path)
    if kind == "ground":
        return 1000.0 * max(volts)
    return supply_mv - 1000.0 * min(volts)


def level_drops(path):
    """Name of the level, its supply in mV and the worst drop of each rail in mV."""
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise Unusable("cannot read %s: %s" % (path, error))

    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or check is None:
        raise Unusable("the ir check was not run")
    # A check whose misses are all listed as pending is open, and its figures stand as measured.
    if check.get("status") not in ("pass", "fail", "open"):
        raise Unusable("the ir check could not run (status %s)" % check.get("status"))
    broken = [item for item in check.get("items", [])
              if item.get("status") != "pass" and not item.get("name", "").startswith("drop/")]
    if broken:
        raise Unusable("the ir check could not run: %s %s" % (broken[0].get("name"), broken[0].get("text")))

    percent = figure(check, report, "ir_drop_pct")
    millivolts = figure(check, report, "ir_drop_mv")
    if percent <= 0 or millivolts <= 0:
        raise Unusable("ir_drop_pct %.4g and ir_drop_mv %.4g give no supply voltage" % (percent, millivolts))
    supply_mv = 100.0 * millivolts / percent

    folder = pathlib.Path(path).parent / "ir"
    drops = {rail: rail_drop(folder / ("%s.voltage.csv" % rail), kind, supply_mv) for rail, kind in RAILS.items()}

    # the voltages must be the ones that the report's figure came from
    worst = max(drops.values())
    if abs(worst - millivolts) > MATCH_MV:
        raise Unusable("worst drop in %s is %.3f mV, but ir_drop_mv is %.3f" % (folder, worst, millivolts))
    return report.get("name", path), supply_mv, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="build/signoff/bag_port/report.json", help="the partition's report")
    parser.add_argument("--top", default="build/signoff/bag_top/report.json", help="the top's report")
    arguments = parser.parse_args()

    levels = []
    failures = []
    for label, path in (("partition", arguments.partition), ("top", arguments.top)):
        try:
            levels.append((label,) + level_drops(path))
        except Unusable as error:
            failures.append("%s %s: %s" % (label, path, error))

    for label, name, supply_mv, _ in levels:
        print("%s: %s at %.1f mV" % (label, name, supply_mv))
    if len(levels) == 2:
        print("%-5s %20s %20s %9s %7s  %s" % ("rail", "partition", "top", "sum", "limit", "result"))
        for rail in RAILS:
            shares = [100.0 * drops[rail] / supply_mv for _, _, supply_mv, drops in levels]
            total = sum(shares)
            cells = ["%6.2f mV %6.3f %%" % (drops[rail], share) for (_, _, _, drops), share in zip(levels, shares)]
            print("%-5s %20s %20s %7.3f %% %5.1f %%  %s" % (
                rail, cells[0], cells[1], total, LIMIT_PCT, "ok" if total <= LIMIT_PCT else "MISS"))
            if total > LIMIT_PCT:
                failures.append("%s drops %.3f%% over the two levels, over %.1f%%" % (rail, total, LIMIT_PCT))

    for failure in failures:
        print("FAIL " + failure)
    print("IR drop over the levels: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
