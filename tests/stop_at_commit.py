#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stop_at_commit.py    Clock stop at a line's commit, seeds and grades
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from simulation import ROOT, design_models, missing
from stop_restart import grade_plusargs, link_period

SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
DESIGNS = ["design.json", "design-140.json"]
SEEDS = list(range(1, 13))
DRAIN_LIMIT = 540
OFFSETS = list(range(-8, 9))

RESULT = re.compile(r"lines checked (\d+), faults (\d+)")
ERROR = re.compile(r"^\s*(ERROR|Error|FATAL|Fatal)")
PERIOD = re.compile(r"slvsec_tx_tb: test \S+, seed \d+, lnk_clk period ([\d.]+) ns")
FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)")
STOP = re.compile(r"stop at commit: offset (-?\d+), ack on edge (\d+) after the request, "
                  r"(?:(\d+) after the last end code|(line held over the stop)|(line committed with lnk_clk stopped)), "
                  r"drain (-?\d+)")
IDLE = re.compile(r"stop with an empty buffer: ack on edge (\d+) after the request")
FIGURES = ("stop_drain_cycles", "stop_ack_cycles", "stop_ack_idle_cycles")

# Faults by the check that found them
KINDS = [
    ("drain over the limit", re.compile(r"drained in \d+ lnk_clk cycles from its commit")),
    ("ack with a line being written", re.compile(r"lnk_stop_ack rose .* being written")),
    ("ack with a committed line unsent", re.compile(r"lnk_stop_ack rose .* committed \d+ edges earlier and not sent")),
    ("ack late after the end code", re.compile(r"lnk_stop_ack rose \d+ edges after the last end code")),
    ("ack before edge 3 or idle ack", re.compile(r"lnk_stop_ack rose on edge \d+ after the request(, 3 at| with the buffer)")),
    ("line lost, repeated or corrupted", re.compile(r"was lost|repeated or corrupted|arrived corrupted|never sent|"
                                                    r"not sent after the stop")),
    ("ID register", re.compile(r"ID reads 0x")),
    ("offset not reached", re.compile(r"no stop request came")),
]


def seed_list(text):
    seeds = [int(word) for word in text.split(",") if word.strip()]
    if not seeds:
        raise argparse.ArgumentTypeError("no seeds given")
    return seeds


def grade_name(design):
    return f"{1000.0 / link_period(design):.0f} MHz"


# ----------------------------------------------------------------------
# One bench run
# ----------------------------------------------------------------------

def bench_sources(design, rtl_root, netlist):
    """Sources of the bench on the design's RTL under rtl_root, or on a netlist"""
    bench = design["bench"]
    sources = design_models(design) + [f"+incdir+{os.path.join(ROOT, folder)}" for folder in bench["inc"]]
    if netlist:
        sources.append(os.path.abspath(netlist))
    else:
        sources += [os.path.join(rtl_root, path) for path in design["files"]]
    return sources + [os.path.join(ROOT, path) for path in bench["files"]]


def bench_run(design, sources, plusargs, folder, timeout, options=()):
    """Simulate once; the result holds the log's lines and every reason
    that the run does not pass, a run that cannot run included"""
    result = {"lines": [], "notes": [], "faults": [], "figures": {}, "seconds": 0.0, "ran": False,
              "outcome": [], "checked": None}
    notes = result["notes"]
    try:
        period = link_period(design)
        plusargs = grade_plusargs(list(plusargs), period)
    except (KeyError, ValueError) as error:
        notes.append(str(error))
        return result
    absent = missing([path for path in sources if not path.startswith("+")] + [SIMULATE])
    if absent:
        notes.append(f"missing {', '.join(absent[:3])}{' and more' if len(absent) > 3 else ''}")
        return result

    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")
    log = os.path.join(folder, "bench.log")
    if os.path.exists(log):
        os.remove(log)
    command = [SIMULATE, design["bench"]["top"], log, "-f", file_list] + list(options) + plusargs

    # The simulator gets a session of its own, so that a time-out ends it
    # and not only the wrapper script.
    started = time.monotonic()
    process = subprocess.Popen(command, cwd=folder, env=dict(os.environ, THREADS="1"),
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        process.wait()
        notes.append(f"ran past {timeout} s, log {log}")
        return result
    result["seconds"] = time.monotonic() - started
    if not os.path.isfile(log):
        notes.append(f"no log from the simulator (exit {status})")
        return result
    with open(log, errors="replace") as text:
        lines = [line.rstrip() for line in text.read().splitlines()]
    result["lines"] = lines

    outcome = [line.strip() for line in lines if line.startswith("BENCH ")]
    totals = [match for match in (RESULT.fullmatch(line.strip()) for line in lines) if match]
    errors = [line for line in lines if ERROR.match(line)]
    periods = [float(match.group(1)) for match in map(PERIOD.fullmatch, lines) if match]
    result["outcome"] = outcome
    result["faults"] = [line.strip() for line in lines if "  FAULT  " in line]
    for match in (FIGURE.fullmatch(line.strip()) for line in lines):
        if match:
            result["figures"].setdefault(match.group(1), int(match.group(2)))

    if status != 0:
        notes.append(f"simulator exit {status}")
    if len(periods) != 1 or abs(periods[0] - period) > 5e-5:
        notes.append(f"the bench ran at lnk_clk periods {periods} ns, the grade is {period} ns")
    if len(totals) != 1:
        notes.append(f"{len(totals)} lines of checked lines and faults")
    else:
        result["checked"] = int(totals[0].group(1))
        if result["checked"] == 0:
            notes.append("no line was checked")
    if outcome not in (["BENCH PASS"], ["BENCH FAIL"]):
        notes.append(f"bench result {' / '.join(outcome) or 'missing'}")
    notes += errors[:10]

    # It ran when the bench reached its verdict in one piece.
    result["ran"] = not notes
    if outcome == ["BENCH FAIL"]:
        notes.append("BENCH FAIL")
    result["log"] = log
    return result


def run_jobs(jobs, threads):
    """Run (function, arguments) jobs side by side. A run of one thread
    keeps close to two cores busy, so half as many go as threads."""
    lanes = max(1, min(len(jobs), threads // 2))
    with ThreadPoolExecutor(max_workers=lanes) as pool:
        futures = [pool.submit(function, *arguments) for function, arguments in jobs]
        return [future.result() for future in futures]


# ----------------------------------------------------------------------
# The stop at commit run
# ----------------------------------------------------------------------

def stop_run(design, sources, seed, folder, timeout, options=()):
    result = bench_run(design, sources, ["+test=stop_at_commit", f"+seed={seed}"], folder, timeout, options)
    result["seed"] = seed
    stops = []
    idle = []
    for line in result["lines"]:
        if line.startswith("stop at commit:"):
            match = STOP.fullmatch(line.strip())
            if not match:
                result["notes"].append(f"unparsed line: {line.strip()}")
                continue
            after_end = int(match.group(3)) if match.group(3) else None
            stops.append({"offset": int(match.group(1)), "ack": int(match.group(2)), "after_end": after_end,
                          "held": after_end is None, "drain": int(match.group(6))})
        elif line.startswith("stop with an empty buffer:"):
            match = IDLE.fullmatch(line.strip())
            if not match:
                result["notes"].append(f"unparsed line: {line.strip()}")
                continue
            idle.append(int(match.group(1)))
    result["stops"] = stops
    result["idle"] = idle
    if not result["lines"]:
        return result

    # The runner's own reading of the figures, besides the bench's verdict
    notes = result["notes"]
    reached = {stop["offset"] for stop in stops}
    absent = [offset for offset in OFFSETS if offset not in reached]
    if absent:
        notes.append(f"no stop at offsets {', '.join(map(str, absent))}")
    if not idle:
        notes.append("no stop with an empty buffer")
    over = [stop for stop in stops if stop["drain"] > DRAIN_LIMIT or stop["drain"] < 0]
    notes += [f"offset {stop['offset']}: drain {stop['drain']} over {DRAIN_LIMIT} or not measured" for stop in over]
    absent = [name for name in FIGURES if name not in result["figures"]]
    if absent:
        notes.append(f"no FIGURE {', '.join(absent)}")
    elif result["figures"]["stop_drain_cycles"] > DRAIN_LIMIT:
        notes.append(f"worst drain {result['figures']['stop_drain_cycles']} over {DRAIN_LIMIT}")
    result["kinds"] = fault_kinds(result["faults"])
    return result


def fault_kinds(faults, kinds=KINDS):
    counts = {}
    for fault in faults:
        kind = next((name for name, pattern in kinds if pattern.search(fault)), "other")
        counts[kind] = counts.get(kind, 0) + 1
    return counts


def show_runs(grade, results):
    print(f"{'grade':7s} {'seed':>4s} {'result':6s} {'lines':>5s} {'offsets':>7s} {'held':>4s} {'drain':>5s} "
          f"{'ack':>5s} {'idle':>4s} {'seconds':>7s}")
    for result in results:
        figures = result["figures"]
        passed = not result["notes"]
        reached = len({stop["offset"] for stop in result["stops"]})
        held = sum(stop["held"] for stop in result["stops"])
        print(f"{grade:7s} {result['seed']:4d} {'pass' if passed else 'FAIL':6s} {result['checked'] or 0:5d} "
              f"{reached:4d}/{len(OFFSETS):<2d} {held:4d} {figures.get('stop_drain_cycles', '-'):>5} "
              f"{figures.get('stop_ack_cycles', '-'):>5} {figures.get('stop_ack_idle_cycles', '-'):>4} "
              f"{result['seconds']:7.1f}")
        for kind, count in sorted(result.get("kinds", {}).items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:12]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


def show_offsets(grade, results):
    print(f"\n{grade}: worst over the seeds at each offset from the commit edge (lnk_clk edges)")
    print(f"{'offset':>6s} {'stops':>5s} {'held':>4s} {'ack':>5s} {'after end':>9s} {'drain':>5s}")
    for offset in OFFSETS:
        stops = [stop for result in results for stop in result["stops"] if stop["offset"] == offset]
        if not stops:
            print(f"{offset:6d} {0:5d}")
            continue
        ends = [stop["after_end"] for stop in stops if stop["after_end"] is not None]
        print(f"{offset:6d} {len(stops):5d} {sum(stop['held'] for stop in stops):4d} "
              f"{max(stop['ack'] for stop in stops):5d} {max(ends) if ends else '-':>9} "
              f"{max(stop['drain'] for stop in stops):5d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 to 12 unless given")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design file's RTL")
    parser.add_argument("--netlist", help="gate netlist to run instead of the RTL")
    parser.add_argument("--netlist-options", default="", help="simulator options of the netlist run")
    parser.add_argument("--work", default="build/netcheck/stop_at_commit")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    rtl_root = os.path.abspath(args.rtl_root)
    options = shlex.split(args.netlist_options)
    if 7 not in args.seeds or 10 not in args.seeds:
        print("note: seeds 7 and 10, which held a line over the stop on release 2.0, are not in the set")

    grades = []
    for path in args.design or DESIGNS:
        try:
            with open(os.path.join(ROOT, path)) as handle:
                design = json.load(handle)
            grades.append((path, design, grade_name(design)))
        except (OSError, ValueError, KeyError) as error:
            print(f"stop_at_commit: {path}: {error}  FAIL")
            return 1

    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        sources = bench_sources(design, rtl_root, args.netlist)
        for seed in args.seeds:
            folder = os.path.join(work, os.path.splitext(os.path.basename(path))[0], f"seed_{seed}")
            jobs.append((stop_run, (design, sources, seed, folder, args.timeout, options)))
    results = run_jobs(jobs, threads)

    print(f"+test=stop_at_commit on {args.netlist or rtl_root}, drain limit {DRAIN_LIMIT} lnk_clk cycles from "
          f"the commit edge, offsets {OFFSETS[0]} to {OFFSETS[-1]}\n")
    failed = 0
    for index, (path, design, grade) in enumerate(grades):
        runs = results[index * len(args.seeds):(index + 1) * len(args.seeds)]
        show_runs(grade, runs)
        show_offsets(grade, runs)
        print()
        failed += sum(bool(result["notes"]) for result in runs)
    print(f"stop_at_commit: {time.monotonic() - started:.1f} s, {sum(r['seconds'] for r in results):.1f} s in runs, "
          f"{threads} threads")
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"stop_at_commit: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
