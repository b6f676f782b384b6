#!/usr/bin/env python3
"""Continuous integration: every step, side by side where the build allows, each with its own log under build/ci/."""

import dataclasses
import os
import pathlib
import resource
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 3 * 3600


@dataclasses.dataclass
class Step:
    name: str
    command: list
    cpus: int = 1
    needs: tuple = ()
    apart: tuple = ()
    last: bool = False


@dataclasses.dataclass
class Run:
    step: Step
    process: subprocess.Popen
    cpus: list
    start: float
    log: object
    timed_out: bool = False


# steps in order of priority, each with about as many CPUs as it kept busy when it had seven
# Only bag_port_place builds the partition, and the steps that read its database wait until it has
# passed, so that no two make calls build one target at once. The withdrawn macro check reads every
# netlist and DEF under build/ and fails on one that goes away while it reads, so bag_port_check, which
# runs it first, stays apart from the steps that delete such files or plant a bad macro there, and
# withdrawn_macro runs after all the others.
STEPS = [
    Step("function", ["make", "function"], cpus=None),
    Step("bag_port_place", ["make", "bag_port_place"], cpus=2),
    Step("bag_top_check_synth", ["make", "bag_top_check_synth", "BAG_PORT_VIEW_SOURCE=5_place"], cpus=2,
         needs=("bag_port_place",)),
    Step("bag_port_check", ["make", "bag_port_check"], cpus=2, needs=("bag_port_place",),
         apart=("bag_top_check_synth", "bag_port_equiv", "mutant_proofs", "own_checks_fail")),
    Step("mutant_proofs", ["make", "mutant_proofs"]),
    Step("bag_port_equiv", ["make", "bag_port_equiv"], cpus=2, needs=("bag_port_place",)),
    Step("four_state", ["make", "four_state"], cpus=2),
    Step("scan_shift", ["make", "scan_shift"], needs=("bag_port_place",)),
    Step("own_checks_fail", ["python3", "scripts/selftest.py"], needs=("bag_port_place",)),
    Step("withdrawn_macro", ["make", "withdrawn_macro"], last=True),
]


def cpu_list(cpus):
    ranges = []
    for cpu in cpus:
        if ranges and cpu == ranges[-1][1] + 1:
            ranges[-1][1] = cpu
        else:
            ranges.append([cpu, cpu])
    return ",".join(f"{first}-{last}" if last > first else str(first) for first, last in ranges)


def stop(run, number):
    try:
        os.killpg(run.process.pid, number)
    except ProcessLookupError:
        pass


def interrupt(number, frame):
    raise KeyboardInterrupt


def main():
    logs = ROOT / "build/ci"
    logs.mkdir(parents=True, exist_ok=True)
    cpus = sorted(os.sched_getaffinity(0))

    # The function check (cpus None) needed 6,400 s of CPU and 25 minutes on 6 CPUs, 10 of them in a
    # mutant set-up that keeps one or two busy. The other steps needed 960 s on one CPU, less than on two
    # because their tools scale poorly. They share a side lane of one CPU in twelve, at least one, and
    # below 5 CPUs they wait for the function check, which then takes every CPU.
    side = 0 if len(cpus) < 5 else max(1, round(len(cpus) / 12))

    free = list(cpus)
    pending = list(STEPS)
    running = {}
    results = {}
    begin = time.monotonic()

    def report(step, verdict, seconds, detail="", lines=()):
        results[step.name] = verdict == "pass"
        print(f"{step.name}: {verdict}, {seconds:.0f} s{detail}")
        for line in lines:
            print(f"    {line}")
        sys.stdout.flush()

    def not_run(step, reason):
        pending.remove(step)
        (logs / f"{step.name}.log").write_text(f"not run: {reason}\n")
        report(step, f"FAIL (not run: {reason})", 0)

    # A step runs in a session of its own, so that a time-out or an interrupt ends its tools with it.
    signal.signal(signal.SIGTERM, interrupt)
    signal.signal(signal.SIGHUP, interrupt)
    try:
        while pending or running:
            for step in list(pending):
                failed = [need for need in step.needs if results.get(need) is False]
                if failed:
                    not_run(step, f"{', '.join(failed)} failed")
                    continue
                if any(need not in results for need in step.needs):
                    continue
                if step.last and (len(pending) > 1 or running):
                    continue
                if any(name in step.apart or step.name in run.step.apart for name, run in running.items()):
                    continue

                # the side lane bounds every other step while the function check is to come or running
                if step.cpus is None:
                    count = max(1, len(cpus) - side)
                elif any(other.cpus is None for other in pending + [run.step for run in running.values()]):
                    count = min(step.cpus, side)
                else:
                    count = min(step.cpus, len(cpus))
                if count == 0 or len(free) < count:
                    continue

                # pinned to its CPUs, with as many threads, here and in the make calls of its scripts
                taken = free[:count]
                del free[:count]
                cores = cpu_list(taken)
                settings = {"TOOL_CORES": cores, "TOOL_THREADS": str(count), "CHECK_THREADS": str(count),
                            "MUTANT_THREADS": str(count)}
                command = ["taskset", "-c", cores] + step.command
                if step.command[0] == "make":
                    command += [f"{key}={value}" for key, value in settings.items() if key != "MUTANT_THREADS"]
                log = open(logs / f"{step.name}.log", "w")
                log.write(f"$ {' '.join(command)}\n")
                log.flush()
                pending.remove(step)
                try:
                    process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                               env=dict(os.environ, **settings), start_new_session=True)
                except OSError as error:
                    log.write(f"could not start: {error}\n")
                    log.close()
                    free.extend(taken)
                    free.sort()
                    report(step, f"FAIL (could not start: {error})", 0)
                    continue
                running[step.name] = Run(step, process, taken, time.monotonic(), log)

            # The CPU time of a step is what reaping it adds to that of all reaped children.
            time.sleep(1)
            for name, run in list(running.items()):
                before = resource.getrusage(resource.RUSAGE_CHILDREN)
                if not run.timed_out and time.monotonic() - run.start > TIME_LIMIT_S:
                    run.timed_out = True
                    stop(run, signal.SIGTERM)
                    try:
                        run.process.wait(timeout=30)
                    except subprocess.TimeoutExpired:
                        stop(run, signal.SIGKILL)
                status = run.process.poll()
                if status is None:
                    continue
                after = resource.getrusage(resource.RUSAGE_CHILDREN)
                cpu_seconds = max(0.0, after.ru_utime + after.ru_stime - before.ru_utime - before.ru_stime)
                del running[name]
                run.log.close()
                free.extend(run.cpus)
                free.sort()

                path = logs / f"{name}.log"
                if run.timed_out:
                    verdict = f"FAIL (time-out after {TIME_LIMIT_S} s)"
                elif not path.is_file():
                    verdict = f"FAIL (exit {status}, no log)"
                else:
                    verdict = "pass" if status == 0 else f"FAIL (exit {status})"
                tail = path.read_text(errors="replace").strip().splitlines()[-3:] if path.is_file() else []
                report(run.step, verdict, time.monotonic() - run.start,
                       f" on CPUs {cpu_list(run.cpus)}, {cpu_seconds:.0f} s of CPU", tail)
    except KeyboardInterrupt:
        for run in running.values():
            stop(run, signal.SIGTERM)
        for name, run in running.items():
            try:
                run.process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                stop(run, signal.SIGKILL)
                run.process.wait()
            run.log.close()
            report(run.step, "FAIL (interrupted)", time.monotonic() - run.start)
        running.clear()
        for step in list(pending):
            not_run(step, "interrupted")
    finally:
        for run in running.values():
            stop(run, signal.SIGKILL)

    passed = sum(results.values())
    print(f"wall time {time.monotonic() - begin:.0f} s on CPUs {cpu_list(cpus)}")
    print(f"{passed} passed, {len(STEPS) - passed} failed")
    sys.exit(0 if passed == len(STEPS) else 1)


if __name__ == "__main__":
    main()
