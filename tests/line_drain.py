#!/usr/bin/env python3
# ----------------------------------------------------------------------
# line_drain.py    Line drain and latency at seven lanes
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
from stop_at_commit import ROOT, bench_run, bench_sources, fault_kinds, grade_name, run_jobs, seed_list

DESIGN = "design.json"
SEEDS = [1, 2, 3, 4]
LINES = 8

# Release 2.4, whose lanes take credit from their FIFO level alone, and the
# version byte of its ID in the RTL, which the bench reads as this release's
RELEASE_2_4 = "475d1a0"
ID_FILE = "rtl/ring_regs.sv"
ID_OWN = "{16'h5EC0, 8'h07, 8'(LANES)}"
ID_NOW = "{16'h5EC0, 8'h08, 8'(LANES)}"

SUMMARY = re.compile(r"line drain: (\d+) lanes, RAW12 drain (\d+) latency (\d+), RAW10 drain (\d+) latency (\d+), "
                     r"limits (\d+) and (\d+)")
DRAIN_FAULT = re.compile(r"FAULT  (RAW12|RAW10) lines drained in \d+ lnk_clk cycles from their commit at \d+ lanes, "
                         r"limit \d+$")

# Faults by the check that found them
KINDS = [
    ("drain over the limit", re.compile(r"lines drained in \d+ lnk_clk cycles")),
    ("latency over the limit", re.compile(r"read to lane word latency \d+")),
    ("line lost, repeated or corrupted", re.compile(r"was lost|never sent|repeated or corrupted|arrived corrupted|"
                                                    r"footer CRC|lines received")),
    ("read edges", re.compile(r"read edges")),
    ("lane code or parity", re.compile(r"lane \d+|disparity|parity|code")),
    ("ID register", re.compile(r"ID reads 0x")),
]


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def sources_for(design, rtl_root, lanes):
    defines = ["+define+RTL_CHECKS"] + ([f"+define+BENCH_LANES={lanes}"] if lanes != 8 else [])
    return defines + bench_sources(design, rtl_root, None)


def drain_run(design, sources, seed, folder, timeout):
    """+test=line_drain once. The run counts when the bench reached its
    verdict at the grade's period with one summary line, and every fault,
    an assertion of the RTL included, is a reason for it to fail."""
    result = bench_run(design, sources, ["+test=line_drain", f"+seed={seed}"], folder, timeout)
    result.update(seed=seed, summary=None)
    notes = result["notes"]
    broken = ("ran past", "missing", "no log", "the bench ran at", "bench result", "lines of checked")
    for line in (text.strip() for text in result["lines"]):
        if line.startswith("line drain:"):
            match = SUMMARY.fullmatch(line)
            if not match or result["summary"] is not None:
                notes.append(f"unparsed or repeated summary: {line}")
            else:
                result["summary"] = [int(value) for value in match.groups()]
    if result["summary"] is None and result["lines"]:
        notes.append("no line drain summary")
    result["ran"] = result["summary"] is not None and not any(note.startswith(broken) for note in notes)
    if result["ran"] and result["checked"] != LINES:
        notes.append(f"{result['checked']} lines checked, {LINES} sent")
    result["kinds"] = fault_kinds(result["faults"], KINDS)
    notes[:0] = result["faults"][:2]
    return result


def line_drain_sources(design, src):
    """The bench at seven lanes on the RTL under src, for the mutants"""
    return sources_for(design, src, 7)


# ----------------------------------------------------------------------
# Release 2.4
# ----------------------------------------------------------------------

def release_tree(design, commit, folder):
    """The design's RTL files as the commit holds them, with this release's
    version byte in the ID"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in design["files"]:
        text = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"], capture_output=True, text=True,
                              check=True).stdout
        if path == ID_FILE:
            if text.count(ID_OWN) != 1:
                raise ValueError(f"{path} of {commit} does not hold {ID_OWN} once")
            text = text.replace(ID_OWN, ID_NOW)
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        with open(os.path.join(folder, path), "w") as copy:
            copy.write(text)


def release_problems(results):
    """Release 2.4 must fail every run on the RAW12 drain, with the latency
    within its limit and no fault but a drain over the limit"""
    problems = []
    for result in results:
        name = f"seed {result['seed']}"
        if not result["ran"]:
            problems.append(f"{name}: the run did not reach its verdict: {'; '.join(result['notes'][:3])}")
            continue
        lanes, drain12, latency12, drain10, latency10, limit, latency_limit = result["summary"]
        others = [fault for fault in result["faults"] if not DRAIN_FAULT.search(fault)]
        if drain12 <= limit:
            problems.append(f"{name}: RAW12 drain {drain12} within the limit {limit}")
        if max(latency12, latency10) > latency_limit:
            problems.append(f"{name}: latency {max(latency12, latency10)} over {latency_limit}")
        if others or not result["faults"]:
            problems.append(f"{name}: faults besides the drain: {'; '.join(others[:3]) or 'none at all'}")
    return problems


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def show_runs(label, results):
    print(f"{'run':22s} {'seed':>4s} {'result':6s} {'lines':>5s} {'RAW12':>5s} {'lat':>3s} {'RAW10':>5s} {'lat':>3s} "
          f"{'limits':>7s} {'seconds':>7s}")
    for result in results:
        summary = result["summary"] or [0] * 7
        print(f"{label:22s} {result['seed']:4d} {'pass' if not result['notes'] else 'FAIL':6s} "
              f"{result['checked'] or 0:5d} {summary[1]:5d} {summary[2]:3d} {summary[3]:5d} {summary[4]:3d} "
              f"{summary[5]:>3d}/{summary[6]:<3d} {result['seconds']:7.1f}")
        for kind, count in sorted(result["kinds"].items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:6]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 to 4 unless given")
    parser.add_argument("--work", default="build/netcheck/line_drain")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--release-2-4", action="store_true",
                        help=f"run at 7 lanes on release 2.4's RTL from commit {RELEASE_2_4}, which must fail")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    try:
        with open(os.path.join(ROOT, DESIGN)) as handle:
            design = json.load(handle)
        grade = grade_name(design)
    except (OSError, ValueError, KeyError) as error:
        print(f"line_drain: {DESIGN}: {error}  FAIL")
        return 1

    # at 7 lanes, and on this RTL at 8 lanes too, where the read edges must
    # give the receiver's latency
    runs = [("7 lanes", ROOT, 7), ("8 lanes", ROOT, 8)]
    if args.release_2_4:
        rtl_root = os.path.join(work, "release_2_4")
        try:
            release_tree(design, RELEASE_2_4, rtl_root)
        except (OSError, ValueError, subprocess.CalledProcessError) as error:
            print(f"line_drain: release {RELEASE_2_4}: {error}  FAIL")
            return 1
        runs = [(f"7 lanes, {RELEASE_2_4}", rtl_root, 7)]

    started = time.monotonic()
    jobs = []
    for label, rtl_root, lanes in runs:
        sources = sources_for(design, rtl_root, lanes)
        for seed in args.seeds:
            folder = os.path.join(work, label.replace(", ", "_").replace(" ", "_"), f"seed_{seed}")
            jobs.append((drain_run, (design, sources, seed, folder, args.timeout)))
    results = run_jobs(jobs, threads)

    print(f"+test=line_drain at {grade}: a frame of {LINES // 2} RAW12 lines in the reset configuration and one of "
          f"{LINES // 2} RAW10 lines, each committed on an idle link; drain from the commit to the last end code "
          f"and buffer read to lane word latency, in lnk_clk cycles\n")
    failed = 0
    for index, (label, _, _) in enumerate(runs):
        batch = results[index * len(args.seeds):(index + 1) * len(args.seeds)]
        show_runs(label, batch)
        failed += sum(bool(result["notes"]) for result in batch)
    print(f"\nline_drain: {time.monotonic() - started:.1f} s, {sum(r['seconds'] for r in results):.1f} s in runs, "
          f"{threads} threads")

    if args.release_2_4:
        problems = release_problems(results)
        for problem in problems:
            print(f"    {problem}")
        print(f"line_drain on release {RELEASE_2_4}: {failed} of {len(results)} runs failed, "
              f"{'each on the RAW12 drain alone' if not problems else 'NOT as required'}")
        print(f"line_drain release 2.4: {'pass' if not problems else 'FAIL'}")
        return 1 if problems else 0
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"line_drain: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
