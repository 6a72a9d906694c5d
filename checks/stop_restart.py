#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stop_restart.py    Stop and restart run at the design file's grade
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from simulation import MODELS, ROOT, design_models, missing

TEST = "test=stop_restart"
SHOWN = ("stop and restart:", "check ", "pix restart probe:", "link aborts seen", "lines by format:",
         "restart edges:", "FIGURE ", "lines checked", "BENCH ")
REQUIRED = (r"stop and restart: \d+ events in \d+ lnk_clk cycles",
            r"FIGURE restart_cycles \d+",
            r"lines checked \d+, faults \d+")
EVENTS = re.compile(r"stop and restart: (\d+) events in (\d+) lnk_clk cycles")
PERIOD = re.compile(r"slvsec_tx_tb: test \S+, seed \d+, lnk_clk period ([\d.]+) ns")
LEAST_EVENTS = 40
MOST_CYCLES = 50000


def link_period(design):
    """lnk_clk period of the design file's grade, in ns"""
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "lnk_clk"]
    if len(periods) != 1:
        raise ValueError(f"the design file gives {len(periods)} lnk_clk periods")
    return float(periods[0])


def grade_plusargs(words, period):
    """The run's plusargs at the grade's period. A +period_ns of the design
    file must name the grade's own period, and a run without one gets it."""
    given = [word for word in words if word.startswith("+period_ns=")]
    if len(given) > 1:
        raise ValueError(f"{len(given)} +period_ns plusargs in one run")
    if given:
        if abs(float(given[0].split("=", 1)[1]) - period) > 1e-6:
            raise ValueError(f"{given[0]} differs from the lnk_clk period {period} ns of the design file")
        return words
    return words + [f"+period_ns={period}"]


def bench_run(name, bench, period, design_files, options, work, timeout, models=MODELS):
    """Run the bench's stop and restart test; return its outcome and lines."""
    plusargs = [entry.split() for entry in bench["plusargs"] if TEST in entry.split()[0]]
    if len(plusargs) != 1:
        return False, [f"{name}: the design file lists {len(plusargs)} runs of +{TEST}"]
    try:
        plusargs = [grade_plusargs(plusargs[0], period)]
    except ValueError as error:
        return False, [f"{name}: {error}"]

    sources = models + [f"+incdir+{os.path.join(ROOT, folder)}" for folder in bench["inc"]]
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

    # grade and event figures
    problems = []
    periods = [float(match.group(1)) for match in map(PERIOD.fullmatch, lines) if match]
    if len(periods) != 1 or abs(periods[0] - period) > 5e-5:
        problems.append(f"the bench ran at lnk_clk periods {periods} ns, the grade is {period} ns")
    figures = [match for match in map(EVENTS.fullmatch, lines) if match]
    if len(figures) == 1:
        events, cycles = int(figures[0].group(1)), int(figures[0].group(2))
        if events < LEAST_EVENTS or cycles > MOST_CYCLES:
            problems.append(f"{events} events in {cycles} cycles, at least {LEAST_EVENTS} "
                            f"within {MOST_CYCLES} needed")

    passed = status == 0 and outcome == ["BENCH PASS"] and not absent and not errors and not problems
    notes = [f"{plusargs[0][0]} {' '.join(plusargs[0][1:])}, {' '.join(options) or 'no options'}, "
             f"simulator exit {status}, {seconds:.1f} s, log {log}"]
    notes += faults[:10] + errors[:10] + problems
    notes += [f"missing line: {pattern}" for pattern in absent]
    return passed, notes + shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json",
                        help="design file of the release, which names its RTL and bench")
    parser.add_argument("--netlist", help="netlist to run after the RTL, none for the RTL alone")
    parser.add_argument("--netlist-options", default="",
                        help="simulator options of the netlist run, such as its start state")
    parser.add_argument("--work", default="build/flow/handoff/stop_restart")
    parser.add_argument("--report", default="build/flow/handoff/stop_restart.rpt")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    try:
        period = link_period(design)
        models = design_models(design)
    except (KeyError, ValueError) as error:
        print(f"stop_restart: {args.design}: {error}  FAIL")
        return 1
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    runs = [("rtl", rtl, [])]
    if args.netlist:
        runs.append(("netlist", [os.path.abspath(args.netlist)], shlex.split(args.netlist_options)))

    failed = 0
    text = []
    for name, files, options in runs:
        passed, lines = bench_run(name, design["bench"], period, files, options, os.path.abspath(args.work),
                                  args.timeout, models)
        failed += not passed
        text += [f"{name}: {'pass' if passed else 'FAIL'}"] + [f"    {line}" for line in lines] + [""]
    text.insert(0, f"design file {args.design}, bench {', '.join(design['bench']['files'])}, "
                   f"lnk_clk {period} ns ({1000.0 / period:.0f} MHz)\n")
    text.append(f"{len(runs) - failed} passed, {failed} failed")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
