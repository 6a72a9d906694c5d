#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ring_reset_push.py    Ring resets across a push, seeds and grades
# ----------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stop_at_commit import DESIGNS, ROOT, bench_run, bench_sources, fault_kinds, grade_name, run_jobs, seed_list

DEFINE = "+define+RTL_CHECKS"
SEEDS = [1, 2]
DOMAINS = ["pix", "lnk"]
CLOCKS = ["running", "stopped", "restarted"]
TESTS = ["ring_reset_push", "ring_release_write"]
CONFIG_RESET = "0x0000ff00"

# The bad input leaves out the push after a ring reset, so the shadows keep
# the cut value while CONFIG reads its reset value.
MUTANT = os.path.join(ROOT, "tests", "mutants", "ring_release_push.patch")
MUTANT_OFFSETS = range(2, 10)
MUTANT_KINDS = ("shadow differs from CONFIG", "packet format or pixel setting", "polarity")

# offsets of the reset from the write's landing edge, the restart slots
# before the release's push and the release edges of the second write
OFFSETS = range(0, 10)
SLOTS = range(0, 4)
WRITE_EDGES = range(9, 18)

CASE = re.compile(r"ring reset push case: domain (pix|lnk), clock (running|stopped|restarted), offset (\d+), "
                  r"stop edge (-?\d+), slot (-?\d+), reset on edge (-?\d+), write on edge (-?\d+), "
                  r"CONFIG (0x[0-9a-f]{8}), shadows (equal|differ|not read), (\d+) lines, (\d+) faults")
RESTART = re.compile(r"polarity after the lnk_clk restart: (\d+\.\d) ns at most, (\d+\.\d) ns of the bound left at least")
SUMMARY = re.compile(r"ring reset push: domain (pix|lnk), clock (running|stopped|restarted), (\d+) cases, "
                     r"(\d+) failed")

# Faults by the check that found them
KINDS = [
    ("shadow differs from CONFIG", re.compile(r"shadow holds")),
    ("CONFIG read", re.compile(r"CONFIG reads 0x")),
    ("packet format or pixel setting", re.compile(r"not all RAW|sent as RAW|arrived corrupted|configuration allows")),
    ("polarity", re.compile(r"polarity")),
    ("line lost or repeated", re.compile(r"was lost|never sent|repeated or corrupted|lines of the frame|packet starts for")),
    ("write off its edge", re.compile(r"landed on edge")),
    ("stop handshake", re.compile(r"lnk_stop_ack|lnk_clk edges after")),
    ("push not settled", re.compile(r"did not settle")),
    ("ID register", re.compile(r"ID reads 0x")),
]


def offset_span(text):
    match = re.fullmatch(r"(\d+):(\d+)", text)
    if not match or int(match.group(1)) > int(match.group(2)) or int(match.group(2)) > OFFSETS[-1]:
        raise argparse.ArgumentTypeError(f"offsets are FIRST:LAST within 0:{OFFSETS[-1]}")
    return range(int(match.group(1)), int(match.group(2)) + 1)


def clock_period(design, port):
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == port]
    if len(periods) != 1:
        raise ValueError(f"the design file gives {len(periods)} {port} periods")
    return float(periods[0])


def stop_phases(design, domain):
    """Edges of the destination clock in a ring_clk period, as the bench counts them"""
    ring = clock_period(design, "ring_clk")
    return math.ceil(round(ring / clock_period(design, f"{domain}_clk"), 6))


def expected_cases(design, test, domain, clock, offsets):
    """The (offset, stop edge, slot) of every case that the bench must run"""
    if test == "ring_release_write":
        return None
    phases = range(stop_phases(design, domain)) if clock != "running" else [-1]
    slots = SLOTS if clock == "restarted" else [-1]
    return {(offset, phase, slot) for offset in offsets for phase in phases for slot in slots}


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def push_run(design, sources, test, domain, clock, seed, offsets, rtl, folder, timeout, options=()):
    plusargs = [f"+test={test}", f"+domain={domain}", f"+clock={clock}", f"+seed={seed}"]
    if test == "ring_reset_push":
        plusargs.append(f"+offsets={offsets[0]}:{offsets[-1]}")
    result = bench_run(design, sources, plusargs, folder, timeout, options)
    result.update(test=test, domain=domain, clock=clock, seed=seed, cases=[], summary=None, restart=None)
    for line in (text.strip() for text in result["lines"]):
        if line.startswith("ring reset push case:"):
            match = CASE.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
                continue
            result["cases"].append({"domain": match.group(1), "clock": match.group(2),
                                    "offset": int(match.group(3)), "phase": int(match.group(4)),
                                    "slot": int(match.group(5)), "reset": int(match.group(6)),
                                    "write": int(match.group(7)), "config": match.group(8),
                                    "shadows": match.group(9), "lines": int(match.group(10)),
                                    "faults": int(match.group(11))})
        elif line.startswith("polarity after the lnk_clk restart:"):
            match = RESTART.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
            else:
                result["restart"] = (float(match.group(1)), float(match.group(2)))
        elif line.startswith("ring reset push:"):
            match = SUMMARY.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
            elif result["summary"] is not None:
                result["notes"].append("two summary lines")
            else:
                result["summary"] = match
    if not result["lines"]:
        return result
    check_run(design, result, offsets, rtl)
    result["kinds"] = fault_kinds(result["faults"], KINDS)
    return result


def check_run(design, result, offsets, rtl):
    """The runner's own reading of the cases, besides the bench's verdict"""
    notes = result["notes"]
    cases = result["cases"]
    writes = result["test"] == "ring_release_write"

    for case in cases:
        name = (f"offset {case['offset']}, stop edge {case['phase']}, slot {case['slot']}"
                f"{', write on edge ' + str(case['write']) if writes else ''}")
        if case["domain"] != result["domain"] or case["clock"] != result["clock"]:
            notes.append(f"{name}: a case of {case['domain']} {case['clock']} in this run")
        if case["faults"]:
            notes.append(f"{name}: {case['faults']} faults")
        if case["lines"] != 1:
            notes.append(f"{name}: {case['lines']} lines after the case, 1 sent")
        if rtl and case["shadows"] != "equal":
            notes.append(f"{name}: shadows {case['shadows']}")
        if not rtl and case["shadows"] != "not read":
            notes.append(f"{name}: shadows {case['shadows']} on a netlist")
        if writes and case["config"] == CONFIG_RESET:
            notes.append(f"{name}: CONFIG reads its reset value after the write")
        if not writes and case["config"] != CONFIG_RESET:
            notes.append(f"{name}: CONFIG reads {case['config']}, reset value {CONFIG_RESET}")
        last = case["offset"] + (0 if case["clock"] == "running" else 1)
        if not case["offset"] <= case["reset"] <= last:
            notes.append(f"{name}: reset after edge {case['reset']}")

    # every case that the run is written for, once
    expected = expected_cases(design, result["test"], result["domain"], result["clock"], offsets)
    if writes:
        edges = sorted(case["write"] for case in cases)
        if edges != list(WRITE_EDGES):
            notes.append(f"writes on release edges {edges}, {WRITE_EDGES[0]} to {WRITE_EDGES[-1]} expected")
    else:
        seen = [(case["offset"], case["phase"], case["slot"]) for case in cases]
        if len(seen) != len(set(seen)) or set(seen) != expected:
            notes.append(f"{len(set(seen) & expected)} of {len(expected)} cases run, {len(seen)} case lines")

    # a lnk_clk stopped at the release is timed from its restart
    if result["domain"] == "lnk" and result["clock"] != "running" and cases and result["restart"] is None:
        notes.append("no polarity timed from the lnk_clk restart")

    summary = result["summary"]
    if summary is None:
        notes.append("no summary line")
    elif (int(summary.group(3)) != len(cases) or
          int(summary.group(4)) != sum(bool(case["faults"]) for case in cases)):
        notes.append("the bench's summary disagrees with its case lines")


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def show_runs(grade, results):
    print(f"{'grade':7s} {'test':18s} {'domain':6s} {'clock':9s} {'seed':>4s} {'result':6s} {'cases':>5s} "
          f"{'failed':>6s} {'shadows':>7s} {'seconds':>7s}")
    for result in results:
        cases = result["cases"]
        read = sum(case["shadows"] == "equal" for case in cases)
        print(f"{grade:7s} {result['test']:18s} {result['domain']:6s} {result['clock']:9s} {result['seed']:4d} "
              f"{'pass' if not result['notes'] else 'FAIL':6s} {len(cases):5d} "
              f"{sum(bool(case['faults']) for case in cases):6d} {read:7d} {result['seconds']:7.1f}")
        for kind, count in sorted(result.get("kinds", {}).items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:12]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


def show_offsets(grade, results, offsets):
    print(f"\n{grade}: cases passed of run at each ring_clk offset of the reset from the write's landing edge")
    print(f"{'domain':6s} {'clock':9s} " + " ".join(f"{offset:>7d}" for offset in offsets) + f" {'writes':>7s}")
    for domain in DOMAINS:
        for clock in CLOCKS:
            cells = []
            for offset in offsets:
                cases = [case for result in results if result["test"] == "ring_reset_push"
                         for case in result["cases"]
                         if case["domain"] == domain and case["clock"] == clock and case["offset"] == offset]
                cells.append(f"{sum(not case['faults'] for case in cases)}/{len(cases)}")
            cases = [case for result in results if result["test"] == "ring_release_write" for case in result["cases"]
                     if case["domain"] == domain and case["clock"] == clock]
            cells.append(f"{sum(not case['faults'] for case in cases)}/{len(cases)}")
            print(f"{domain:6s} {clock:9s} " + " ".join(f"{cell:>7s}" for cell in cells))


def show_restart(grade, results):
    timed = [result for result in results if result["restart"] is not None]
    for clock in ("stopped", "restarted"):
        runs = [result for result in timed if result["clock"] == clock]
        if runs:
            print(f"{grade}: lnk_clk {clock}, polarity {max(run['restart'][0] for run in runs):.1f} ns after the "
                  f"restart at most, {min(run['restart'][1] for run in runs):.1f} ns of the bound left at least")


def write_cases(path, grades, results_by_grade):
    with open(path, "w") as listing:
        listing.write("grade test domain clock seed offset stop_edge slot reset_edge write_edge config shadows "
                      "lines faults\n")
        for (_, _, grade), results in zip(grades, results_by_grade):
            for result in results:
                for case in result["cases"]:
                    listing.write(f"{grade.replace(' ', '')} {result['test']} {case['domain']} {case['clock']} "
                                  f"{result['seed']} {case['offset']} {case['phase']} {case['slot']} "
                                  f"{case['reset']} {case['write']} {case['config']} "
                                  f"{case['shadows'].replace(' ', '_')} {case['lines']} {case['faults']}\n")


def mutant_tree(design, rtl_root, folder):
    """The design's RTL under folder with the mutant applied; the patch's
    output if it does not apply"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        shutil.copyfile(os.path.join(rtl_root, path), os.path.join(folder, path))
    with open(MUTANT) as text:
        status = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", folder], stdin=text,
                                capture_output=True, text=True)
    return None if status.returncode == 0 else (status.stdout + status.stderr).strip()


def self_test_verdict(results):
    """Every run on the mutant must end in the bench's failing verdict, also
    one that stopped at its fault limit, and the faults must include those
    of the shadows and of the packets"""
    kinds = {}
    for result in results:
        for kind, count in result.get("kinds", {}).items():
            kinds[kind] = kinds.get(kind, 0) + count
    broken = ("simulator exit", "ran past", "missing", "no log", "unparsed", "the bench ran at")
    problems = [f"{result['domain']} {result['clock']} seed {result['seed']}: "
                f"{' / '.join(result['outcome']) or 'no verdict'}, {'; '.join(result['notes'][:3])}"
                for result in results
                if result["outcome"] != ["BENCH FAIL"] or any(note.startswith(broken) for note in result["notes"])]
    problems += [f"no fault of the kind {kind}" for kind in MUTANT_KINDS if not kinds.get(kind)]
    print(f"self-test on {os.path.basename(MUTANT)}: " + ", ".join(f"{count} x {kind}" for kind, count in sorted(kinds.items())))
    for problem in problems:
        print(f"    {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 and 2 unless given")
    parser.add_argument("--offsets", type=offset_span, default=OFFSETS,
                        help=f"FIRST:LAST reset offsets of +test=ring_reset_push, 0:{OFFSETS[-1]} unless given")
    parser.add_argument("--test", choices=TESTS, action="append", help="one test, both unless given")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design file's RTL")
    parser.add_argument("--netlist", help="gate netlist to run instead of the RTL")
    parser.add_argument("--netlist-options", default="", help="simulator options of the netlist run")
    parser.add_argument("--work", default="build/netcheck/ring_reset_push")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--self-test", action="store_true",
                        help="run on the RTL without the push after a ring reset, which must fail")
    args = parser.parse_args()
    if args.self_test and args.netlist:
        print("ring_reset_push: --self-test runs on the RTL alone  FAIL")
        return 1

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    rtl_root = os.path.abspath(args.rtl_root)
    options = shlex.split(args.netlist_options)
    tests = args.test or TESTS
    clocks = CLOCKS
    offsets = args.offsets
    if args.self_test:
        tests, clocks, offsets = ["ring_reset_push"], ["running", "stopped"], MUTANT_OFFSETS

    grades = []
    for path in args.design or DESIGNS:
        try:
            with open(os.path.join(ROOT, path)) as handle:
                design = json.load(handle)
            grades.append((path, design, grade_name(design)))
            for domain in DOMAINS:
                stop_phases(design, domain)
        except (OSError, ValueError, KeyError) as error:
            print(f"ring_reset_push: {path}: {error}  FAIL")
            return 1

    # The RTL runs read the shadows by name as well.
    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        root = rtl_root
        if args.self_test:
            root = os.path.join(work, "mutant", os.path.splitext(os.path.basename(path))[0])
            failure = mutant_tree(design, rtl_root, root)
            if failure is not None:
                print(f"ring_reset_push: {MUTANT} does not apply\n{failure}\nring_reset_push: FAIL")
                return 1
        sources = bench_sources(design, root, args.netlist)
        if not args.netlist:
            sources = [DEFINE] + sources
        for test in tests:
            for domain in DOMAINS:
                for clock in clocks:
                    for seed in args.seeds:
                        folder = os.path.join(work, os.path.splitext(os.path.basename(path))[0], test,
                                              f"{domain}_{clock}", f"seed_{seed}")
                        jobs.append((push_run, (design, sources, test, domain, clock, seed, offsets,
                                                not args.netlist, folder, args.timeout, options)))
    results = run_jobs(jobs, threads)

    if args.self_test:
        problems = self_test_verdict(results)
        print(f"ring_reset_push self-test: {time.monotonic() - started:.1f} s, {len(results)} runs")
        print(f"ring_reset_push self-test: {'FAIL' if problems else 'pass'}, the check "
              f"{'did not fail as it must' if problems else 'fails on the RTL without the push after a ring reset'}")
        return 1 if problems else 0

    print(f"ring resets across a configuration push on {args.netlist or rtl_root}, offsets {offsets[0]} to "
          f"{offsets[-1]}, shadows {'and function' if not args.netlist else 'by function alone'}\n")
    failed = 0
    runs_a_grade = len(tests) * len(DOMAINS) * len(clocks) * len(args.seeds)
    results_by_grade = []
    for index, (path, design, grade) in enumerate(grades):
        runs = results[index * runs_a_grade:(index + 1) * runs_a_grade]
        results_by_grade.append(runs)
        show_runs(grade, runs)
        show_offsets(grade, runs, offsets)
        show_restart(grade, runs)
        print()
        failed += sum(bool(result["notes"]) for result in runs)
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "cases.txt")
    write_cases(listing, grades, results_by_grade)
    cases = sum(len(result["cases"]) for result in results)
    failed_cases = sum(bool(case["faults"]) for result in results for case in result["cases"])
    print(f"ring_reset_push: {cases} cases, {failed_cases} failed, every case in {listing}")
    print(f"ring_reset_push: {time.monotonic() - started:.1f} s, {sum(r['seconds'] for r in results):.1f} s in runs, "
          f"{threads} threads")
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"ring_reset_push: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
