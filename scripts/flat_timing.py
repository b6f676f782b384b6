#!/usr/bin/env python3
"""Flat timing of a level with its partitions as netlists, and the clock at the partitions' port registers."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CLOCKS = ["clk_core", "clk_ring"]
PARTITIONS = {"bag_top": [f"u_port{port}" for port in range(8)], "bag_port": []}

# Port budgets count from the mean clock arrival at the top's own registers, and every partition's port
# registers must land within this much of it, at every corner.
PORT_REGISTER_WINDOW_PS = 30.0

# Port delays must count from the mean arrival of the top's own registers of their clock, as in the top's
# sign-off. The SDC can only name a register there, and where no register of the top lies this close to
# the mean (clk_ring's sit in two groups 30 ps apart), the one nearest to it is what the top's sign-off
# takes too, so that one passes at its own offset, give or take the 0.01 ps that the session prints.
REFERENCE_LIMIT_PS = 1.0

FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated", "unclocked", "unconstrained"]
CROSSING_FIGURES = ["crossing_setup_wns", "crossing_hold_wns"]
FIGURE = re.compile(r"^flat figure (\S+) (\S+)$", re.MULTILINE)
TOP_CLOCK = re.compile(r"^flat clock top registers (\d+) mean (\S+)$", re.MULTILINE)
CLOCK_MEAN = re.compile(r"^flat clock mean (\S+) (\S+) registers (\d+) nearest (\S+)$", re.MULTILINE)
REFERENCE = re.compile(r"^flat clock reference (\S+) (\S+) delays (\d+) arrival (\S+) offset (\S+)$", re.MULTILINE)
UNREFERENCED = re.compile(r"^flat clock unreferenced (\S+) (\d+)$", re.MULTILINE)
CUT = re.compile(r"^flat clock cut (\S+) partition registers (\d+)$", re.MULTILINE)
PARTITION_CLOCK = re.compile(
    r"^flat clock (\S+) registers (\d+) untraced (\d+) insertion (\S+) delivered (\S+) offset (\S+) "
    r"earliest (\S+) latest (\S+)$", re.MULTILINE)


def session_inputs(args, mode, corner):
    level = pathlib.Path(args.signoff)
    inputs = {
        "FLAT_TOP_NETLIST": level / "layout/final.v",
        "FLAT_TOP_SPEF": level / f"parasitics/{corner}.spef",
        "FLAT_SDC": pathlib.Path(args.constraints) / f"{args.level}.{mode}.sdc",
    }
    if PARTITIONS[args.level]:
        partition = pathlib.Path(args.partition_signoff)
        inputs["FLAT_PORT_NETLIST"] = partition / "layout/final.v"
        inputs["FLAT_PORT_SPEF"] = partition / f"parasitics/{corner}.spef"
    return inputs


def run_session(args, mode, corner):
    reports = pathlib.Path(args.build) / f"{mode}.{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    log = reports / "session.log"
    inputs = session_inputs(args, mode, corner)
    missing = [str(path) for path in inputs.values() if not path.is_file()]
    if missing:
        log.write_text(f"not run, missing {' '.join(missing)}\n")
        return {"mode": mode, "corner": corner, "log": log, "status": "not run",
                "problems": [f"missing {' '.join(missing)}"], "seconds": 0.0}

    environment = dict(os.environ)
    environment.update({name: str(path.resolve()) for name, path in inputs.items()})
    environment.update({
        "FLAT_TOP": args.level,
        "FLAT_INSTANCES": " ".join(PARTITIONS[args.level]),
        "FLAT_CORNER": corner,
        "FLAT_THREADS": str(args.threads),
        "FLAT_REPORTS": str(reports.resolve()),
    })
    words = shlex.split(args.layout) + [str(SCRIPT)]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(words, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"timeout after {args.timeout} s"
    result = {"mode": mode, "corner": corner, "log": log, "status": status,
              "seconds": time.monotonic() - start}
    result.update(parse(log.read_text(errors="replace")))
    result["problems"] = judge(args, result)
    return result


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def parse(text):
    figures = {name: number(value) for name, value in FIGURE.findall(text)}
    found = {"figures": figures, "ended": "\nflat end" in text, "partitions": {}}
    top = TOP_CLOCK.search(text)
    if top:
        found["top_registers"] = int(top.group(1))
        found["top_mean"] = number(top.group(2))
    found["clock_means"] = {clock: {"mean": number(mean), "registers": int(registers), "nearest": number(nearest)}
                            for clock, mean, registers, nearest in CLOCK_MEAN.findall(text)}
    found["references"] = [{"clock": clock, "pin": pin, "delays": int(delays), "arrival": number(arrival),
                            "offset": number(offset)} for clock, pin, delays, arrival, offset in REFERENCE.findall(text)]
    found["unreferenced"] = {clock: int(count) for clock, count in UNREFERENCED.findall(text)}
    found["cut"] = {clock: int(count) for clock, count in CUT.findall(text)}
    for name, registers, untraced, insertion, delivered, offset, earliest, latest in PARTITION_CLOCK.findall(text):
        found["partitions"][name] = {
            "registers": int(registers), "untraced": int(untraced), "insertion": number(insertion),
            "delivered": number(delivered), "offset": number(offset), "earliest": number(earliest),
            "latest": number(latest)}
    errors = [line.strip() for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    found["first_error"] = errors[0] if errors else ""
    return found


def judge(args, result):
    problems = []
    if isinstance(result["status"], str):
        problems.append(result["status"])
    elif result["status"] != 0:
        problems.append(f"exit {result['status']}")
    if not result["ended"]:
        problems.append("session ended early" + (f": {result['first_error']}" if result["first_error"] else ""))
    figures = result["figures"]
    wanted = FIGURES + (CROSSING_FIGURES if PARTITIONS[args.level] else [])
    absent = [name for name in wanted if figures.get(name) is None]
    if absent:
        problems.append(f"no figure for {' '.join(absent)}")
    for name in ("setup_wns", "hold_wns"):
        if figures.get(name) is not None and figures[name] < 0:
            problems.append(f"{name} {figures[name]:.1f} ps")
    if figures.get("unannotated"):
        problems.append(f"{figures['unannotated']:.0f} nets without parasitics")
    if figures.get("unclocked"):
        problems.append(f"{figures['unclocked']:.0f} register clock pins without a clock")
    if figures.get("unconstrained"):
        problems.append(f"{figures['unconstrained']:.0f} endpoints untimed")
    if result.get("top_mean") is None or not result.get("top_registers"):
        problems.append("no clock arrival at the top's own registers")
    problems += judge_references(args, result)
    outside = []
    for name in PARTITIONS[args.level]:
        clock = result["partitions"].get(name)
        if not clock or not clock["registers"] or None in (clock["earliest"], clock["latest"]):
            problems.append(f"no port registers found in {name}")
        elif max(abs(clock["earliest"]), abs(clock["latest"])) > PORT_REGISTER_WINDOW_PS:
            outside.append(f"{name} {clock['earliest']:+.1f} to {clock['latest']:+.1f}")
    if outside:
        problems.append(f"port registers beyond {PORT_REGISTER_WINDOW_PS:.0f} ps of the top's mean: "
                        f"{', '.join(outside)} ps")
    return problems


def judge_references(args, result):
    problems = []
    for clock in CLOCKS:
        if PARTITIONS[args.level] and result["cut"].get(clock) != 0:
            problems.append(f"{clock} reached {result['cut'].get(clock, 'an unknown number of')} partition registers "
                            f"while the SDC was read")
        top = result["clock_means"].get(clock)
        if not top or top["mean"] is None or top["nearest"] is None:
            problems.append(f"no mean arrival of the top's own {clock} registers")
            continue
        if result["unreferenced"].get(clock) != 0:
            problems.append(f"{result['unreferenced'].get(clock, 'unknown')} port delays of {clock} without "
                            f"a reference register")
        references = [reference for reference in result["references"] if reference["clock"] == clock]
        if not references:
            problems.append(f"no port delay counts from a register of {clock}")
        for reference in references:
            offset = reference["offset"]
            own = reference["pin"].split("/")[0] not in PARTITIONS[args.level]
            if offset is None:
                problems.append(f"{clock} reference {reference['pin']} has no clock arrival")
            elif abs(offset) > REFERENCE_LIMIT_PS and not (own and abs(offset) <= top["nearest"] + 0.01):
                problems.append(f"{clock} port delays count from {reference['pin']}, {offset:+.2f} ps from the mean "
                                f"of the top's own registers (at most {REFERENCE_LIMIT_PS:.0f} ps)")
    return problems


def clock_span(result):
    spans = [(clock["earliest"], clock["latest"]) for clock in result["partitions"].values()
             if clock["earliest"] is not None and clock["latest"] is not None]
    if not spans:
        return "-"
    return f"{min(early for early, late in spans):+.1f} to {max(late for early, late in spans):+.1f}"


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def print_tables(args, results):
    header = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "across setup", "across hold", "unannotated",
              "port clock offsets", "seconds", "result"]
    rows = []
    for result in results:
        figures = result.get("figures", {})
        rows.append([result["mode"], result["corner"], show(figures.get("setup_wns")),
                     show(figures.get("setup_tns")), show(figures.get("hold_wns")),
                     show(figures.get("crossing_setup_wns")), show(figures.get("crossing_hold_wns")),
                     show(figures.get("unannotated"), 0), clock_span(result) if "partitions" in result else "-",
                     show(result["seconds"], 0), "fail" if result["problems"] else "pass"])
    print_table(header, rows)
    print("Times in ps. 'across' is the worst path through a partition's pins, and the port clock offsets are "
          "the earliest and latest port register of any partition against the mean of the top's own registers.")

    rows = []
    for result in results:
        for reference in result.get("references", []):
            top = result["clock_means"].get(reference["clock"], {})
            rows.append([result["mode"], result["corner"], reference["clock"], reference["pin"], reference["delays"],
                         show(reference["arrival"], 2), show(top.get("mean"), 2), show(reference["offset"], 2),
                         show(top.get("nearest"), 2)])
    if rows:
        print()
        print_table(["mode", "corner", "clock", "reference register", "delays", "arrival", "top's mean", "offset",
                     "nearest"], rows)
        print("Port delays count from the reference register. 'top's mean' is the mean arrival of the top's own "
              "registers of that clock, and 'nearest' the least distance of any of them from it.")

    for result in results:
        if result["mode"] != MODES[0] or not result.get("partitions"):
            continue
        print()
        print(f"{result['corner']}: top's own registers {result.get('top_registers')}, mean arrival "
              f"{show(result.get('top_mean'))} ps")
        rows = [[name, clock["registers"], clock["untraced"], show(clock["delivered"]), show(clock["insertion"]),
                 f"{clock['offset']:+.1f}", f"{clock['earliest']:+.1f}", f"{clock['latest']:+.1f}"]
                for name, clock in sorted(result["partitions"].items()) if clock["registers"]]
        print_table(["partition", "port registers", "untraced ports", "clock pin", "insertion", "offset",
                     "earliest", "latest"], rows)


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", default=os.environ.get("LAYOUT"),
                        help="command that runs a layout Tcl script given as its last word (default: $LAYOUT)")
    parser.add_argument("--level", default="bag_top", choices=sorted(PARTITIONS))
    parser.add_argument("--signoff", default=ROOT / "build/signoff/bag_top",
                        help="the level's sign-off output folder, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--partition-signoff", default=ROOT / "build/signoff/bag_port",
                        help="the partition's sign-off output folder")
    parser.add_argument("--constraints", default=os.environ.get("FLAT_TIMING_CONSTRAINTS", ROOT / "constraints"),
                        help="folder with LEVEL.MODE.sdc (default: $FLAT_TIMING_CONSTRAINTS or constraints)")
    parser.add_argument("--build", default=ROOT / "build/checks/flat_timing", help="build folder")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()
    if not args.layout:
        sys.exit("flat timing: fail, no layout command (--layout or LAYOUT)")

    pathlib.Path(args.build).mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, mode, corner) for mode in MODES for corner in CORNERS]
        results = [future.result() for future in futures]

    print_tables(args, results)
    print()
    failed = [result for result in results if result["problems"]]
    for result in failed:
        print(f"{result['mode']} {result['corner']}: {'; '.join(result['problems'])} (log {result['log']})")
    verdict = "pass" if not failed else "fail"
    print(f"flat timing: {verdict}, {len(results) - len(failed)} of {len(results)} sessions passed, "
          f"reports in {args.build}")
    sys.exit(0 if not failed else 1)


if __name__ == "__main__":
    main()
