#!/usr/bin/env python3
"""Proofs that surviving mutants of the sign-off mutant check change no output of the block.

Each proof starts from the RTL as committed and writes its inputs under the build folder. Two kinds:

equivalence  the mutant is written into a copy of its module's file, and the equivalence tool proves the
             mutant's module equal to the unchanged module after a reset, with every input free
             (command from the make variable MUTANT_EQUIVALENCE). Only exit 0 is a proof.
invariant    the mutant changes its expression only in states that an invariant rules out. The invariant
             is added as an assertion to a copy of the module and proved with SymbiYosys (abc pdr) on
             the unchanged level that holds the module, with all of its inputs free, its clocks free
             running, its SRAM macros returning any data, and the kit's clock gate as its latch model.
             Once the invariant holds, the mutant and the design take the same next state and give the
             same outputs in every reachable state, so no sequence of inputs tells them apart.

A proof that ends in anything but a pass (a failure, a time-out, a crash, a missing tool) is reported as
not proved, and the script exits 1. --bad runs the same check on bad inputs (a mutant that does change
an output, and a false invariant), where it must exit 1.
"""

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
PARTITION_FILES = json.loads((ROOT / "designs/bag_port.json").read_text())["files"]
KIT_CELLS = ROOT / "tb/kit_cells.sv"
TIME_LIMIT_S = 1200

# The SRAM macro for the invariant proofs: read data is any value in every cycle, which covers every
# content and every timing of the real macro.
FREE_MACRO = """// SRAM macro for the invariant proofs: any read data in any cycle
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule
"""

TAIL_IN_REGION_1 = "tail[1] >= 8'(1 * R) && tail[1] <= 8'(1 * R + R - 1)"

PROOFS = [
    {
        "name": "counters_pad_gate",
        "draw": "top, control",
        "mutant": "rtl/bag_counters.sv:82, 'pad_event_q || pad_store' stuck at 1 in the enable of "
                  "u_pad_gate",
        "kind": "equivalence",
        "top": "bag_counters",
        "files": ["rtl/bag_pkg.sv", "rtl/bag_clock_gate.sv", "rtl/bag_counters.sv"],
        "clocks": "clk",
        "reset": "reset",
        "edit": ("rtl/bag_counters.sv", ".enable(pad_event_q || pad_store || reset)",
                 ".enable(1'b1 || reset)"),
    },
    {
        "name": "packer_tail_wrap",
        "draw": "partition, all",
        "mutant": "rtl/bag_packer.sv:69, 'address == d * R + R - 1' stuck at 0 for d = 3 inside "
                  "destination 1's tail_next",
        "kind": "invariant",
        "top": "bag_port",
        "files": PARTITION_FILES,
        "module_file": "rtl/bag_packer.sv",
        # the simulation assertions from here to the end of the module use forms that the formal
        # front end does not read; they are left out of the proof's copy, which changes no logic
        "cut_from": "  for (genvar d = 0; d < NUM_DEST; d++) begin : gen_check_invariants",
        "clock": "clk",
        "reset": "reset",
        "invariant": TAIL_IN_REGION_1,
        "why": "the mutated compare can change destination 1's next tail only where tail[1] is 99, "
               "the last word of region 3; the invariant keeps tail[1] in region 1 (25 to 49)",
    },
]

# Cases that must not be proved: a mutant that does change the counter, and an invariant that is false.
BAD_CASES = [
    {
        **PROOFS[0],
        "name": "bad_counters_pad_gate_off",
        "mutant": "the same enable stuck at 0, so that pad events are lost",
        "edit": ("rtl/bag_counters.sv", ".enable(pad_event_q || pad_store || reset)",
                 ".enable(1'b0 || reset)"),
    },
    {
        **PROOFS[1],
        "name": "bad_packer_tail_fixed",
        "mutant": "an invariant that destination 1's tail never leaves the region's first word",
        "invariant": "tail[1] >= 8'(1 * R) && tail[1] <= 8'(1 * R)",
    },
]


def edited_copy(folder, path, old, new):
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"'{old}' is not found exactly once in {path}")
    target = folder / pathlib.Path(path).name
    target.write_text(text.replace(old, new))
    return target


def run_equivalence(case, folder, command):
    mutant_dir = folder / "mutant_rtl"
    mutant_dir.mkdir(parents=True)
    path, old, new = case["edit"]
    mutated = edited_copy(mutant_dir, path, old, new)
    golden = [str(ROOT / f) for f in case["files"]]
    mutant = [str(mutated) if f == path else str(ROOT / f) for f in case["files"]]
    argv = shlex.split(command) + [str(folder / "proof"), case["top"], case["clocks"], case["reset"],
                                   *golden, "--", *mutant]
    return argv


def run_invariant(case, folder, pin):
    source = (ROOT / case["module_file"]).read_text()
    cut = source.find(case["cut_from"]) if case.get("cut_from") else -1
    end = source.rindex("endmodule")
    if case.get("cut_from") and cut < 0:
        raise RuntimeError(f"'{case['cut_from']}' is not found in {case['module_file']}")
    body = source[:cut if cut >= 0 else end]
    checker = (
        "\n  // invariant of the mutant proof, from the first clock edge with the reset high\n"
        "  logic reset_seen = 1'b0;\n"
        f"  always_ff @(posedge {case['clock']}) if ({case['reset']}) reset_seen <= 1'b1;\n"
        f"  always_comb if (reset_seen) assert ({case['invariant']});\n\n"
    )
    sources = folder / "src"
    sources.mkdir(parents=True)
    (sources / pathlib.Path(case["module_file"]).name).write_text(body + checker + source[end:])
    (sources / "free_macro.sv").write_text(FREE_MACRO)
    files = []
    for f in case["files"]:
        name = pathlib.Path(f).name
        if f != case["module_file"]:
            shutil.copy(ROOT / f, sources / name)
        files.append(name)
    shutil.copy(KIT_CELLS, sources / KIT_CELLS.name)
    files += [KIT_CELLS.name, "free_macro.sv"]
    script = "\n".join([
        "[options]", "mode prove", "multiclock on", "",
        "[engines]", "abc pdr", "",
        "[script]", f"read_slang -DFORMAL {' '.join(files)} --top {case['top']}", f"prep -top {case['top']}", "",
        "[files]", *[str(sources / name) for name in files], "",
    ])
    (folder / "proof.sby").write_text(script)
    return shlex.split(pin) + ["sby", "-f", str(folder / "proof.sby")]


def prove(case, build, command, pin):
    folder = build / case["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if case["kind"] == "equivalence":
        argv = run_equivalence(case, folder, command)
    else:
        argv = run_invariant(case, folder, pin)
    log = folder / "proof.log"
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"could not run ({error})"
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace") if log.exists() else ""
    if case["kind"] == "invariant":
        proved = status == 0 and "DONE (PASS, rc=0)" in text
    else:
        proved = status == 0 and text.count("Verdict: EQUIVALENT") == 2
    return proved, status, seconds, log


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--equivalence", required=True, help="command of the equivalence proof")
    parser.add_argument("--pin", default="", help="prefix that pins the invariant proofs to cores")
    parser.add_argument("--build", default="build/checks/mutant_proofs")
    parser.add_argument("--bad", action="store_true", help="run the check on its bad inputs")
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    arguments = parser.parse_args()
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    cases = BAD_CASES if arguments.bad else PROOFS
    if arguments.only:
        cases = [case for case in cases if case["name"] in arguments.only]
        if not cases:
            print("mutant proofs: no case of that name")
            sys.exit(1)
    results = []
    for case in cases:
        try:
            proved, status, seconds, log = prove(case, build, arguments.equivalence, arguments.pin)
        except RuntimeError as error:
            proved, status, seconds, log = False, f"not set up ({error})", 0.0, None
        verdict = "PROVED" if proved else "NOT PROVED"
        print(f"{case['name']}: {verdict} ({case['kind']}, exit {status}, {seconds:.0f} s)")
        print(f"    {case['draw']}: {case['mutant']}")
        if case["kind"] == "invariant":
            print(f"    invariant: {case['invariant']}")
        if log:
            print(f"    log: {log.relative_to(ROOT)}")
        results.append(proved)
    good = all(results)
    print(f"mutant proofs{' on bad inputs' if arguments.bad else ''}: {sum(results)} of {len(results)} proved")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
