#!/usr/bin/env python3
# ----------------------------------------------------------------------
# snapshot_reset.py    Source resets across a status snapshot
# ----------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stop_at_commit import DESIGNS, ROOT, bench_run, bench_sources, fault_kinds, grade_name, run_jobs, seed_list

DEFINE = "+define+RTL_CHECKS"
SEEDS = [1]
DOMAINS = ["pix", "lnk"]
RING_PERIODS = [40.0, 50.0, 80.0]
RINGS = ["running", "stopped"]
SNAPSHOT_EDGES = 6

# Release 2.3's snapshot, with the loop reset port added and left unused, is
# the bad input. The review's cycle model found it off step with ring_clk
# stopped across a minimum reset or at 50 ns, so those runs must fail.
BAD_COMMIT = "2ce484a"
BAD_FILES = ["rtl/status_snapshot_tx.sv", "rtl/status_snapshot_rx.sv"]
BAD_RUNS = [(40.0, "stopped"), (50.0, "running")]
BAD_KINDS = ("loop off step", "copy after a capture")

CASE = re.compile(r"snapshot reset case: domain (pix|lnk), ring ([\d.]+) ns (running|stopped), edge (\d+), "
                  r"offset (\d+), ring edges in reset (\d+), copies (\d+), near copies (\d+), loop faults (\d+), "
                  r"most changes (-?\d+), (\d+) faults")
SUMMARY = re.compile(r"snapshot reset: domain (pix|lnk), ring ([\d.]+) ns (running|stopped), (\d+) cases, "
                     r"(\d+) failed")

# Faults by the check that found them
KINDS = [
    ("loop off step", re.compile(r"snapshot loop holds")),
    ("copy after a capture", re.compile(r"snapshot copy .* after a capture|snapshot capture on the ring_clk edge")),
    ("status read", re.compile(r"STATUS .* reads 0x")),
    ("no copy", re.compile(r"no \w+ snapshot copy")),
    ("line lost or repeated", re.compile(r"was lost|never sent|repeated or corrupted|arrived corrupted")),
]


def clock_period(design, port):
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == port]
    if len(periods) != 1:
        raise ValueError(f"the design file gives {len(periods)} {port} periods")
    return float(periods[0])


def run_list(text):
    runs = []
    for word in text.split(","):
        period, _, ring = word.strip().partition(":")
        try:
            runs.append((float(period), ring))
        except ValueError:
            ring = None
        if ring not in RINGS:
            raise argparse.ArgumentTypeError(f"runs are PERIOD:RING with RING one of {', '.join(RINGS)}")
    return runs


def offsets(design, domain, ring_period):
    """Source edges in a ring_clk period, as the bench counts them"""
    return math.ceil(round(ring_period / clock_period(design, f"{domain}_clk"), 6))


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def snapshot_run(design, sources, domain, ring_period, ring, seed, folder, timeout):
    plusargs = ["+test=snapshot_reset", f"+domain={domain}", f"+ring={ring}", f"+ring_period_ns={ring_period}",
                f"+seed={seed}"]
    result = bench_run(design, sources, plusargs, folder, timeout)
    result.update(domain=domain, ring_period=ring_period, ring=ring, seed=seed, cases=[], summary=None)
    for line in (text.strip() for text in result["lines"]):
        if line.startswith("snapshot reset case:"):
            match = CASE.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
                continue
            result["cases"].append({"domain": match.group(1), "ring_period": float(match.group(2)),
                                    "ring": match.group(3), "edge": int(match.group(4)),
                                    "offset": int(match.group(5)), "reset_edges": int(match.group(6)),
                                    "copies": int(match.group(7)), "near": int(match.group(8)),
                                    "loop": int(match.group(9)), "changes": int(match.group(10)),
                                    "faults": int(match.group(11))})
        elif line.startswith("snapshot reset:"):
            match = SUMMARY.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
            elif result["summary"] is not None:
                result["notes"].append("two summary lines")
            else:
                result["summary"] = match
    if result["lines"]:
        check_run(design, result)
    result["kinds"] = fault_kinds(result["faults"], KINDS)
    return result


def check_run(design, result):
    """The runner's own reading of the cases, besides the bench's verdict"""
    notes = result["notes"]
    cases = result["cases"]
    for case in cases:
        name = f"edge {case['edge']}, offset {case['offset']}"
        if (case["domain"], case["ring_period"], case["ring"]) != (result["domain"], result["ring_period"],
                                                                  result["ring"]):
            notes.append(f"{name}: a case of another run")
        if case["faults"]:
            notes.append(f"{name}: {case['faults']} faults")
        if case["near"] or case["loop"] or case["changes"] > 1:
            notes.append(f"{name}: {case['loop']} loop faults, {case['near']} near copies, "
                         f"{case['changes']} level changes at most")
        if case["changes"] < 1 or case["copies"] < 2:
            notes.append(f"{name}: the loop monitor saw {case['copies']} copies and {case['changes']} changes")
        if case["ring"] == "stopped" and case["reset_edges"] != 0:
            notes.append(f"{name}: {case['reset_edges']} ring_clk edges in a reset with ring_clk stopped")

    expected = {(edge, offset) for edge in range(SNAPSHOT_EDGES)
                for offset in range(offsets(design, result["domain"], result["ring_period"]))}
    seen = [(case["edge"], case["offset"]) for case in cases]
    if len(seen) != len(set(seen)) or set(seen) != expected:
        notes.append(f"{len(set(seen) & expected)} of {len(expected)} cases run, {len(seen)} case lines")

    summary = result["summary"]
    if summary is None:
        notes.append("no summary line")
    elif (int(summary.group(4)) != len(cases) or
          int(summary.group(5)) != sum(bool(case["faults"]) for case in cases)):
        notes.append("the bench's summary disagrees with its case lines")


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def show_runs(grade, results):
    print(f"{'grade':7s} {'domain':6s} {'ring':>6s} {'clock':8s} {'result':6s} {'cases':>5s} {'failed':>6s} "
          f"{'loop':>5s} {'near':>5s} {'copies':>6s} {'seconds':>7s}")
    for result in results:
        cases = result["cases"]
        print(f"{grade:7s} {result['domain']:6s} {result['ring_period']:6.1f} {result['ring']:8s} "
              f"{'pass' if not result['notes'] else 'FAIL':6s} {len(cases):5d} "
              f"{sum(bool(case['faults']) for case in cases):6d} {sum(case['loop'] for case in cases):5d} "
              f"{sum(case['near'] for case in cases):5d} {sum(case['copies'] for case in cases):6d} "
              f"{result['seconds']:7.1f}")
        for kind, count in sorted(result.get("kinds", {}).items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:8]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


def bad_tree(design, folder):
    """The design's RTL under folder with release 2.3's snapshot; the reason
    if it cannot be built"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, path), os.path.join(folder, path))
    for path in BAD_FILES:
        shown = subprocess.run(["git", "-C", ROOT, "show", f"{BAD_COMMIT}:{path}"], capture_output=True, text=True)
        if shown.returncode != 0:
            return shown.stderr.strip()
        text = shown.stdout
        if "loop_rst_n" in text:
            return f"{path} at {BAD_COMMIT} already has the loop reset"
        port = "    input  logic             rst_n,\n"
        if text.count(port) != 1:
            return f"{path} at {BAD_COMMIT} has no single rst_n port line"
        text = text.replace(port, port + "    input  logic             loop_rst_n,\n")
        with open(os.path.join(folder, path), "w") as handle:
            handle.write(text)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 unless given")
    parser.add_argument("--work", default="build/netcheck/snapshot_reset")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--runs", type=run_list,
                        help="comma-separated ring_clk periods and clocks, 40:stopped say, in place of the usual")
    parser.add_argument("--self-test", action="store_true",
                        help=f"run on release 2.3's snapshot from {BAD_COMMIT}, which must fail in each run")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    grades = []
    for path in args.design or DESIGNS:
        try:
            with open(os.path.join(ROOT, path)) as handle:
                design = json.load(handle)
            grades.append((path, design, grade_name(design)))
            for domain in DOMAINS:
                clock_period(design, f"{domain}_clk")
        except (OSError, ValueError, KeyError) as error:
            print(f"snapshot_reset: {path}: {error}  FAIL")
            return 1

    runs = BAD_RUNS if args.self_test else [(period, ring) for period in RING_PERIODS for ring in RINGS]
    if args.runs:
        runs = args.runs
    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        root = ROOT
        if args.self_test:
            root = os.path.join(work, "rtl_2_3", os.path.splitext(os.path.basename(path))[0])
            failure = bad_tree(design, root)
            if failure is not None:
                print(f"snapshot_reset: release 2.3's snapshot cannot be built: {failure}\nsnapshot_reset: FAIL")
                return 1
        sources = [DEFINE] + bench_sources(design, root, None)
        for domain in DOMAINS:
            for period, ring in runs:
                for seed in args.seeds:
                    folder = os.path.join(work, os.path.splitext(os.path.basename(path))[0],
                                          f"{domain}_{period:.0f}_{ring}", f"seed_{seed}")
                    jobs.append((snapshot_run, (design, sources, domain, period, ring, seed, folder,
                                                args.timeout)))
    results = run_jobs(jobs, threads)

    runs_a_grade = len(DOMAINS) * len(runs) * len(args.seeds)
    for index, (path, design, grade) in enumerate(grades):
        show_runs(grade, results[index * runs_a_grade:(index + 1) * runs_a_grade])
        print()
    cases = sum(len(result["cases"]) for result in results)
    failed_cases = sum(bool(case["faults"]) for result in results for case in result["cases"])
    print(f"snapshot_reset: {cases} cases, {failed_cases} failed, {time.monotonic() - started:.1f} s, "
          f"{threads} threads")

    if args.self_test:
        # every run must reach the bench's verdict, and the loop monitor must
        # fail each kind of run on release 2.3's snapshot
        broken = ("simulator exit", "ran past", "missing", "no log", "unparsed", "the bench ran at")
        problems = [f"{result['domain']} {result['ring_period']:.0f} ns {result['ring']}: "
                    f"{'; '.join(result['notes'][:3])}"
                    for result in results if any(note.startswith(broken) for note in result["notes"])]
        for period, ring in runs:
            kinds = {}
            for result in results:
                if (result["ring_period"], result["ring"]) == (period, ring):
                    for kind, count in result["kinds"].items():
                        kinds[kind] = kinds.get(kind, 0) + count
            found = [f"{kinds[kind]} x {kind}" for kind in BAD_KINDS if kinds.get(kind)]
            print(f"self-test, ring {period:.0f} ns {ring}: {', '.join(found) or 'no loop fault'}")
            if not found:
                problems.append(f"ring {period:.0f} ns {ring}: the loop monitor found nothing")
        for problem in problems:
            print(f"    {problem}")
        verdict = "did not fail as it must" if problems else "fails on release 2.3's snapshot"
        print(f"snapshot_reset self-test: {'FAIL' if problems else 'pass'}, the monitor {verdict}")
        return 1 if problems else 0

    failed = sum(bool(result["notes"]) for result in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"snapshot_reset: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
