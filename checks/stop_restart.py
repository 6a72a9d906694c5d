#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stop_restart.py    Stop and restart run on the RTL and a netlist
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from simulation import MODELS, ROOT, missing

TEST = "test=stop_restart"
SHOWN = ("stop and restart:", "check ", "pix restart probe:", "link aborts seen", "lines by format:",
         "restart edges:", "FIGURE ", "lines checked", "BENCH ")
REQUIRED = (r"stop and restart: \d+ events in \d+ lnk_clk cycles",
            r"FIGURE restart_cycles \d+",
            r"lines checked \d+, faults \d+")


def bench_run(name, bench, design_files, options, work, timeout):
    """Run the bench's stop and restart test; return its outcome and lines."""
    plusargs = [entry.split() for entry in bench["plusargs"] if TEST in entry.split()[0]]
    if len(plusargs) != 1:
        return False, [f"{name}: the design file lists {len(plusargs)} runs of +{TEST}"]

    sources = MODELS + [f"+incdir+{os.path.join(ROOT, folder)}" for folder in bench["inc"]]
    sources += design_files + [os.path.join(ROOT, path) for path in bench["files"]]
    absent = missing([path for path in sources if not path.startswith("+")])
    if absent:
        return False, [f"{name}: missing {', '.join(absent)}"]

    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")
    log = os.path.join(work, f"{name}.log")
    command = [os.path.join(ROOT, "tools", "simulate.sh"), bench["top"], log, "-f", file_list]
    command += options + plusargs[0]

    started = time.time()
    try:
        status = subprocess.run(command, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return False, [f"{name}: simulation ran past {timeout} s"]
    seconds = time.time() - started
    if not os.path.isfile(log):
        return False, [f"{name}: no log from the simulator (exit {status})"]
    with open(log) as text:
        lines = text.read().splitlines()

    shown = [line for line in lines if line.startswith(SHOWN)]
    faults = [line for line in lines if "  FAULT  " in line]
    errors = [line for line in lines if re.match(r"^\s*(ERROR|Error|FATAL|Fatal)", line)]
    absent = [pattern for pattern in REQUIRED if not any(re.fullmatch(pattern, line) for line in shown)]
    outcome = [line for line in shown if line.startswith("BENCH ")]

    passed = status == 0 and outcome == ["BENCH PASS"] and not absent and not errors
    notes = [f"{plusargs[0][0]} {' '.join(plusargs[0][1:])}, {' '.join(options) or 'no options'}, "
             f"simulator exit {status}, {seconds:.1f} s, log {log}"]
    notes += faults[:10] + errors[:10]
    notes += [f"missing line: {pattern}" for pattern in absent]
    return passed, notes + shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json",
                        help="design file of the release, which names its RTL and bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-options", default="",
                        help="simulator options of the netlist run, such as its start state")
    parser.add_argument("--work", default="build/flow/handoff/stop_restart")
    parser.add_argument("--report", default="build/flow/handoff/stop_restart.rpt")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    runs = [("rtl", rtl, []),
            ("netlist", [os.path.abspath(args.netlist)], shlex.split(args.netlist_options))]

    failed = 0
    text = []
    for name, files, options in runs:
        passed, lines = bench_run(name, design["bench"], files, options, os.path.abspath(args.work), args.timeout)
        failed += not passed
        text += [f"{name}: {'pass' if passed else 'FAIL'}"] + [f"    {line}" for line in lines] + [""]
    text.insert(0, f"design file {args.design}, bench {', '.join(design['bench']['files'])}\n")
    text.append(f"{len(runs) - failed} passed, {failed} failed")

    with open(args.report, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
