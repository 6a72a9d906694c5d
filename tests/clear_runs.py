#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clear_runs.py    Runs of buffer clears at several ring_clk periods
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stop_at_commit import DESIGNS, ROOT, bench_run, bench_sources, fault_kinds, grade_name, run_jobs, seed_list

DEFINE = "+define+RTL_CHECKS"
CASES = 40
SEEDS = [1, 2]
HELD_LEAST = 3

# ring_clk period in ns and the clears that a stop of ring_clk spans, 0
# for a running ring_clk
RUNS = [(40.0, 0), (400.0, 0), (1000.0, 0), (40.0, 2), (40.0, 3), (400.0, 2)]

# Release 2.3's ring, which sees a clear only through the epoch pulse
RELEASE_2_3 = "2ce484a"

CASE = re.compile(r"clear runs case (\d+): ring_clk ([\d.]+) ns, (running|stopped across (\d+) clears( and the release)?), "
                  r"(\d+) clears held, overlap ([\d.]+) ns, shadows at CONFIG (never|([\d.]+) ns after the last clear or restart), "
                  r"frames (\d+) of (\d+) as CONFIG, (\d+) faults")
SUMMARY = re.compile(r"clear runs: (\d+) cases, ring_clk ([\d.]+) ns, stop across (\d+) clears, "
                     r"latest (-?[\d.]+) ns, (\d+) failed")

# Faults by the check that found them
KINDS = [
    ("shadow not at CONFIG", re.compile(r"shadows .* (not at|left) CONFIG")),
    ("frame not as CONFIG", re.compile(r"frame \d+ after the release")),
    ("packet format", re.compile(r"sent as RAW|configuration allows|came on lanes")),
    ("line lost or corrupted", re.compile(r"was lost|never sent|repeated or corrupted|arrived corrupted")),
    ("polarity", re.compile(r"polarity")),
    ("CONFIG read", re.compile(r"CONFIG .*reads 0x")),
    ("ID register", re.compile(r"ID reads 0x")),
]
STALE = ("shadow not at CONFIG", "frame not as CONFIG")


def run_name(period, stop):
    return f"{period:.0f} ns, " + (f"stopped across {stop}" if stop else "running")


def run_spec(text):
    match = re.fullmatch(r"(\d+(?:\.\d+)?):([0-4])", text)
    if not match or float(match.group(1)) < 10.0:
        raise argparse.ArgumentTypeError("a run is PERIOD:STOP, a ring_clk period of 10 ns or more and 0 to 4 clears")
    return float(match.group(1)), int(match.group(2))


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def runs_run(design, sources, seed, period, stop, cases, folder, timeout):
    plusargs = ["+test=clear_runs", f"+seed={seed}", f"+cases={cases}", f"+ring_period_ns={period}",
                f"+stop_clears={stop}"]
    result = bench_run(design, sources, plusargs, folder, timeout)
    result.update(seed=seed, period=period, stop=stop, cases=[], summary=None)
    notes = result["notes"]
    for line in (text.strip() for text in result["lines"]):
        if line.startswith("clear runs case"):
            match = CASE.fullmatch(line)
            if not match:
                notes.append(f"unparsed line: {line}")
                continue
            result["cases"].append({"number": int(match.group(1)), "period": float(match.group(2)),
                                    "stopped": int(match.group(4) or 0), "past": bool(match.group(5)),
                                    "held": int(match.group(6)),
                                    "overlap": float(match.group(7)),
                                    "settle": None if match.group(8) == "never" else float(match.group(9)),
                                    "good": int(match.group(10)), "frames": int(match.group(11)),
                                    "faults": int(match.group(12))})
        elif line.startswith("clear runs:"):
            match = SUMMARY.fullmatch(line)
            if not match or result["summary"] is not None:
                notes.append(f"unparsed or repeated summary: {line}")
            else:
                result["summary"] = match
    result["kinds"] = fault_kinds(result["faults"], KINDS)
    if not result["lines"]:
        return result

    # The runner's own reading: every case held several clears, a stop
    # spanned the clears asked for, and the bench's counts agree.
    for case in result["cases"]:
        name = f"case {case['number']}"
        if abs(case["period"] - period) > 1e-3:
            notes.append(f"{name}: ring_clk {case['period']} ns, {period} ns asked for")
        if case["held"] < max(HELD_LEAST, stop + 1):
            notes.append(f"{name}: {case['held']} clears held, at least {max(HELD_LEAST, stop + 1)} needed")
        if stop and case["stopped"] < stop:
            notes.append(f"{name}: ring_clk stopped across {case['stopped']} clears, {stop} asked for")
        if case["settle"] is None or case["good"] != case["frames"] or case["faults"]:
            notes.append(f"{name}: shadows at CONFIG {case['settle'] or 'never'}, {case['good']} of "
                         f"{case['frames']} frames as CONFIG, {case['faults']} faults")
    summary = result["summary"]
    if len(result["cases"]) != cases:
        notes.append(f"{len(result['cases'])} cases, {cases} asked for")
    if summary is None:
        notes.append("no summary line")
    elif int(summary.group(1)) != len(result["cases"]) or \
            int(summary.group(5)) != sum(bool(case["faults"]) for case in result["cases"]):
        notes.append("the bench's summary disagrees with its case lines")
    return result


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def show_runs(grade, results):
    print(f"{'grade':7s} {'run':27s} {'seed':>4s} {'result':6s} {'cases':>5s} {'clears':>6s} {'stale':>5s} "
          f"{'latest ns':>9s} {'periods':>7s} {'seconds':>7s}")
    for result in results:
        cases = result["cases"]
        settled = [case["settle"] for case in cases if case["settle"] is not None]
        latest = max(settled, default=None)
        clears = f"{min((c['held'] for c in cases), default=0)}-{max((c['held'] for c in cases), default=0)}"
        stale = sum(case["settle"] is None or case["good"] != case["frames"] for case in cases)
        periods = "-" if latest is None else f"{latest / result['period']:.2f}"
        print(f"{grade:7s} {run_name(result['period'], result['stop']):27s} {result['seed']:4d} "
              f"{'pass' if not result['notes'] else 'FAIL':6s} {len(cases):5d} {clears:>6s} {stale:5d} "
              f"{'-' if latest is None else f'{latest:.1f}':>9s} "
              f"{periods:>7s} {result['seconds']:7.1f}")
        for kind, count in sorted(result["kinds"].items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:8]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


# ----------------------------------------------------------------------
# Release 2.3
# ----------------------------------------------------------------------

def release_tree(design, commit, folder):
    """The design's RTL files as the commit holds them"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in design["files"]:
        text = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"], capture_output=True, text=True,
                              check=True).stdout
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        with open(os.path.join(folder, path), "w") as copy:
            copy.write(text)


def release_verdict(grade, results):
    """Release 2.3's pulse must leave a shadow stale in a slow or stopped
    run, every run must reach the bench's verdict, and a stale case must be
    a stale shadow rather than a run that broke"""
    broken = ("simulator exit", "ran past", "missing", "no log", "unparsed", "the bench ran at", "bench result")
    problems = [f"{run_name(r['period'], r['stop'])}: {'; '.join(r['notes'][:3])}" for r in results
                if any(note.startswith(broken) for note in r["notes"])]
    stale = [r for r in results if any(r["kinds"].get(kind) for kind in STALE)]
    slow = [r for r in stale if r["period"] > 40.0 or r["stop"]]
    if not slow:
        problems.append(f"{grade}: no slow or stopped run left a shadow stale")
    for result in results:
        count = sum(case["settle"] is None or case["good"] != case["frames"] for case in result["cases"])
        print(f"{grade:7s} release {RELEASE_2_3} {run_name(result['period'], result['stop']):27s} "
              f"{count:3d} of {len(result['cases'])} cases stale")
    return problems


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 and 2 unless given")
    parser.add_argument("--cases", type=int, default=CASES, help=f"cases a run, {CASES} unless given")
    parser.add_argument("--run", type=run_spec, action="append",
                        help="PERIOD:STOP, ring_clk period in ns and clears a stop spans, the six runs unless given")
    parser.add_argument("--work", default="build/netcheck/clear_runs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run")
    parser.add_argument("--release-2-3", action="store_true",
                        help=f"run on release 2.3's RTL from commit {RELEASE_2_3}, which must fail")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    grades = []
    for path in args.design or DESIGNS:
        try:
            with open(os.path.join(ROOT, path)) as handle:
                design = json.load(handle)
            grades.append((path, design, grade_name(design)))
        except (OSError, ValueError, KeyError) as error:
            print(f"clear_runs: {path}: {error}  FAIL")
            return 1

    rtl_root = ROOT
    if args.release_2_3:
        rtl_root = os.path.join(work, "release_2_3")
        try:
            release_tree(grades[0][1], RELEASE_2_3, rtl_root)
        except (OSError, subprocess.CalledProcessError) as error:
            print(f"clear_runs: release {RELEASE_2_3}: {error}  FAIL")
            return 1

    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        sources = [DEFINE] + bench_sources(design, rtl_root, None)
        base = os.path.join(work, os.path.splitext(os.path.basename(path))[0])
        for period, stop in args.run or RUNS:
            for seed in args.seeds:
                folder = os.path.join(base, f"ring_{period:.0f}_stop_{stop}_seed_{seed}")
                jobs.append((path, (design, sources, seed, period, stop, args.cases, folder, args.timeout)))
    results = run_jobs([(runs_run, arguments) for _, arguments in jobs], threads)

    print(f"runs of buffer clears with pix_rst_n and lnk_rst_n held together on {rtl_root}: {HELD_LEAST} to 6 "
          f"clears, ring_clk running or stopped across clears, then both shadows and two frames against CONFIG\n")
    failed = 0
    problems = []
    for path, design, grade in grades:
        runs = [result for (owner, _), result in zip(jobs, results) if owner == path]
        show_runs(grade, runs)
        print()
        failed += sum(bool(result["notes"]) for result in runs)
        if args.release_2_3:
            problems += release_verdict(grade, runs)
    cases = sum(len(result["cases"]) for result in results)
    print(f"clear_runs: {cases} cases in {len(results)} runs, {time.monotonic() - started:.1f} s, "
          f"{sum(result['seconds'] for result in results):.1f} s in runs, {threads} threads")
    if args.release_2_3:
        for problem in problems:
            print(f"    {problem}")
        print(f"clear_runs on release {RELEASE_2_3}: {failed} of {len(results)} runs failed, "
              f"{'as required' if not problems else 'NOT as required'}")
        print(f"clear_runs self-test: {'pass' if not problems else 'FAIL'}")
        return 1 if problems else 0
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"clear_runs: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
