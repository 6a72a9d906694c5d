#!/usr/bin/env python3
# ----------------------------------------------------------------------
# status_fresh.py    Status reads after a ring reset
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
from snapshot_reset import DEFINE, DOMAINS, RING_PERIODS
from stop_at_commit import DESIGNS, ROOT, bench_run, bench_sources, fault_kinds, grade_name, run_jobs, seed_list

SEEDS = [1]

# Cases of one run, as the bench sweeps them: 6 phases, 2 reset lengths and
# 4 offsets with reads on edges 4 to 16, and the stopped source with reads
# on edges 1 to 14 after its restart
CASES = 6 * 2 * (4 * 13 + 14)

# Release 2.4's RTL is the bad input. Its first status read after the
# ring's release can return a capture older than 12 ring_clk cycles, and
# its ID differs from this release's.
BAD_COMMIT = "475d1a0"
BAD_KINDS = ("stale read",)
BAD_ALLOWED = ("stale read", "stale first copy", "value in the stop", "ID register")

CASE = re.compile(r"status fresh case: domain (pix|lnk), ring ([\d.]+) ns, clock (running|stopped), .*, (\d+) faults")
SUMMARY = re.compile(r"status fresh: domain (pix|lnk), ring ([\d.]+) ns, (\d+) cases, (\d+) failed, "
                     r"oldest value read ([\d.]+) cycles, latest first copy ([\d.]+) cycles")

# Faults by the check that found them
KINDS = [
    ("stale read", re.compile(r"STATUS read .* last held by the source [\d.]+ ring_clk cycles earlier")),
    ("stale first copy", re.compile(r"the first copy .* last held by the source [\d.]+ ring_clk cycles earlier")),
    ("value in the stop", re.compile(r"with the source clock stopped since the ring's reset")),
    ("late snapshot", re.compile(r"returned 0 [\d.]+ ring_clk cycles after the source runs|"
                                 r"snapshot copy .* came [\d.]+ ring_clk cycles after|no \w+ snapshot copy within")),
    ("value never held", re.compile(r"which the source never held")),
    ("ID register", re.compile(r"ID reads 0x")),
    ("line lost or repeated", re.compile(r"was lost|never sent|repeated or corrupted|arrived corrupted")),
]


def period_list(text):
    try:
        periods = [float(word) for word in text.split(",") if word.strip()]
    except ValueError:
        periods = []
    if not periods or min(periods) <= 0.0:
        raise argparse.ArgumentTypeError("give ring_clk periods in ns, 40,80 say")
    return periods


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def fresh_run(design, sources, domain, ring_period, seed, folder, timeout):
    plusargs = ["+test=status_fresh", f"+domain={domain}", f"+ring_period_ns={ring_period}", f"+seed={seed}"]
    result = bench_run(design, sources, plusargs, folder, timeout)
    result.update(domain=domain, ring_period=ring_period, seed=seed, cases=[], summary=None)
    notes = result["notes"]
    for line in (text.strip() for text in result["lines"]):
        if line.startswith("status fresh case:"):
            match = CASE.fullmatch(line)
            if not match or (match.group(1), float(match.group(2))) != (domain, ring_period):
                notes.append(f"unparsed line: {line}")
                continue
            result["cases"].append({"clock": match.group(3), "faults": int(match.group(4))})
        elif line.startswith("status fresh:"):
            match = SUMMARY.fullmatch(line)
            if not match or result["summary"] is not None:
                notes.append(f"unparsed line: {line}")
            else:
                result["summary"] = match
    result["kinds"] = fault_kinds(result["faults"], KINDS)
    return result


def check_run(result):
    """The runner's own reading of a run on this RTL"""
    notes = result["notes"]
    cases = result["cases"]
    summary = result["summary"]
    if len(cases) != CASES:
        notes.append(f"{len(cases)} of {CASES} cases run")
    if summary is None:
        notes.append("no summary line")
    elif int(summary.group(3)) != len(cases) or int(summary.group(4)) != sum(bool(case["faults"]) for case in cases):
        notes.append("the bench's summary disagrees with its case lines")
    notes[0:0] = [f"{count} x {kind}" for kind, count in sorted(result["kinds"].items())]


def check_bad_run(result):
    """On release 2.4 the run must reach its verdict and fail on a stale
    read, with no fault of another kind than the snapshot's and the ID"""
    problems = []
    if not result["ran"]:
        problems += result["notes"][:3] or ["the bench reached no verdict"]
    found = [kind for kind in BAD_KINDS if result["kinds"].get(kind)]
    if not found:
        problems.append("no stale read")
    others = sorted(kind for kind in result["kinds"] if kind not in BAD_ALLOWED)
    if others:
        problems.append(f"faults of another kind: {', '.join(others)}")
    return problems


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def show_runs(grade, results):
    print(f"{'grade':7s} {'domain':6s} {'ring':>6s} {'result':6s} {'cases':>5s} {'failed':>6s} {'oldest':>6s} "
          f"{'first':>6s} {'seconds':>7s}")
    for result in results:
        summary = result["summary"]
        oldest = f"{float(summary.group(5)):6.1f}" if summary else f"{'-':>6s}"
        first = f"{float(summary.group(6)):6.1f}" if summary else f"{'-':>6s}"
        print(f"{grade:7s} {result['domain']:6s} {result['ring_period']:6.1f} "
              f"{'pass' if not result['notes'] else 'FAIL':6s} {len(result['cases']):5d} "
              f"{sum(bool(case['faults']) for case in result['cases']):6d} {oldest} {first} {result['seconds']:7.1f}")
        for kind, count in sorted(result["kinds"].items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:8]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


def bad_tree(folder, commit):
    """Release 2.4's rtl/ under folder; the reason if it cannot be taken"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", ROOT, "archive", commit, "rtl"], capture_output=True)
    if archive.returncode != 0:
        return archive.stderr.decode(errors="replace").strip()
    unpack = subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, capture_output=True)
    if unpack.returncode != 0:
        return unpack.stderr.decode(errors="replace").strip()
    with open(os.path.join(folder, "rtl", "status_snapshot_rx.sv")) as handle:
        if "armed" in handle.read():
            return f"rtl/status_snapshot_rx.sv at {commit} already skips the first load"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 unless given")
    parser.add_argument("--ring-periods", type=period_list, default=RING_PERIODS,
                        help="comma-separated ring_clk periods in ns, 40, 50 and 80 unless given")
    parser.add_argument("--work", default="build/netcheck/status_fresh")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--release-2-4", action="store_true",
                        help="run on release 2.4's RTL, which must fail on a stale read in each run")
    parser.add_argument("--commit", default=BAD_COMMIT, help=f"release 2.4's commit, {BAD_COMMIT} unless given")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    root = ROOT
    if args.release_2_4:
        root = os.path.join(work, "rtl_2_4")
        failure = bad_tree(root, args.commit)
        if failure is not None:
            print(f"status_fresh: release 2.4's RTL cannot be taken: {failure}\nstatus_fresh: FAIL")
            return 1

    grades = []
    for path in args.design or DESIGNS:
        try:
            with open(os.path.join(ROOT, path)) as handle:
                design = json.load(handle)
            grades.append((path, design, grade_name(design)))
        except (OSError, ValueError, KeyError) as error:
            print(f"status_fresh: {path}: {error}  FAIL")
            return 1

    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        sources = [DEFINE] + bench_sources(design, root, None)
        for domain in DOMAINS:
            for period in args.ring_periods:
                for seed in args.seeds:
                    folder = os.path.join(work, os.path.splitext(os.path.basename(path))[0],
                                          f"{domain}_{period:g}", f"seed_{seed}")
                    jobs.append((fresh_run, (design, sources, domain, period, seed, folder, args.timeout)))
    results = run_jobs(jobs, threads)

    problems = []
    for result in results:
        name = f"{result['domain']} {result['ring_period']:g} ns seed {result['seed']}"
        if args.release_2_4:
            problems += [f"{name}: {problem}" for problem in check_bad_run(result)]
        else:
            check_run(result)
    runs_a_grade = len(DOMAINS) * len(args.ring_periods) * len(args.seeds)
    for index, (path, design, grade) in enumerate(grades):
        show_runs(grade, results[index * runs_a_grade:(index + 1) * runs_a_grade])
        print()
    cases = sum(len(result["cases"]) for result in results)
    failed_cases = sum(bool(case["faults"]) for result in results for case in result["cases"])
    print(f"status_fresh: {cases} cases, {failed_cases} failed, {time.monotonic() - started:.1f} s, {threads} threads")

    if args.release_2_4:
        for problem in problems:
            print(f"    {problem}")
        print(f"status_fresh on release 2.4: {'FAIL, it did not fail on a stale read in every run' if problems else 'pass, every run fails on a stale read'}")
        return 1 if problems else 0

    failed = sum(bool(result["notes"]) for result in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"status_fresh: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
