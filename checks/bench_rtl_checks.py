#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_rtl_checks.py    Top-level bench with the RTL's bound checks
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from simulation import ROOT, design_models, missing

DEFINE = "+define+RTL_CHECKS"
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")

COUNTS = re.compile(r"RTL checks: (\d+) polarity copy changes, (\d+) buffer clears, (\d+) with a push in flight")
RESULT = re.compile(r"lines checked (\d+), faults (\d+)")
ERROR = re.compile(r"^\s*(ERROR|Error|FATAL|Fatal)")
PERIOD = re.compile(r"slvsec_tx_tb: test \S+, seed \d+, lnk_clk period ([\d.]+) ns")


# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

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


# ----------------------------------------------------------------------
# One bench run
# ----------------------------------------------------------------------

def run_name(entry):
    return "_".join(word.lstrip("+").replace("=", "-") for word in entry.split())


def bench_run(design, rtl_root, entry, work, timeout, threads, checks=True):
    """Run the bench once; the result holds its outcome, figures and notes"""
    bench = design["bench"]
    name = run_name(entry)
    result = {"name": name, "entry": entry, "passed": False, "seconds": 0.0, "bench": [],
              "counts": None, "faults": [], "notes": []}
    try:
        period = link_period(design)
        plusargs = grade_plusargs(entry.split(), period)
    except (KeyError, ValueError) as error:
        result["notes"].append(str(error))
        return result

    sources = design_models(design) + ([DEFINE] if checks else [])
    sources += [f"+incdir+{os.path.join(ROOT, folder)}" for folder in bench["inc"]]
    sources += [os.path.join(rtl_root, path) for path in design["files"]]
    sources += [os.path.join(ROOT, path) for path in bench["files"]]
    absent = missing([path for path in sources if not path.startswith("+")] + [SIMULATE])
    if absent:
        more = f" and {len(absent) - 3} more" if len(absent) > 3 else ""
        result["notes"].append(f"missing {', '.join(absent[:3])}{more}")
        return result

    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")
    log = os.path.join(folder, "bench.log")
    if os.path.exists(log):
        os.remove(log)
    command = [SIMULATE, bench["top"], log, "-f", file_list] + plusargs

    # The simulator runs in a session of its own, so that a time-out ends
    # it and not only the wrapper script.
    started = time.monotonic()
    process = subprocess.Popen(command, cwd=folder, env=dict(os.environ, THREADS=str(threads)),
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        process.wait()
        result["seconds"] = time.monotonic() - started
        result["notes"].append(f"ran past {timeout} s, log {log}")
        return result
    result["seconds"] = time.monotonic() - started
    if not os.path.isfile(log):
        result["notes"].append(f"no log from the simulator (exit {status})")
        return result
    with open(log, errors="replace") as text:
        lines = text.read().splitlines()

    # Result lines
    outcome = [line.strip() for line in lines if line.startswith("BENCH ")]
    result["bench"] = outcome
    totals = [RESULT.fullmatch(line.strip()) for line in lines]
    totals = [match for match in totals if match]
    counts = [COUNTS.fullmatch(line.strip()) for line in lines]
    counts = [match for match in counts if match]
    errors = [line for line in lines if ERROR.match(line)]
    result["faults"] = [line.strip() for line in lines if "  FAULT  " in line]

    notes = result["notes"]
    periods = [float(match.group(1)) for match in map(PERIOD.fullmatch, lines) if match]
    if len(periods) != 1 or abs(periods[0] - period) > 5e-5:
        notes.append(f"the bench ran at lnk_clk periods {periods} ns, the grade is {period} ns")
    if status != 0:
        notes.append(f"simulator exit {status}")
    if outcome != ["BENCH PASS"]:
        notes.append(f"bench result {' / '.join(outcome) or 'missing'}")
    if len(totals) != 1:
        notes.append(f"{len(totals)} lines of checked lines and faults")
    elif int(totals[0].group(2)) != 0 or int(totals[0].group(1)) == 0:
        notes.append(totals[0].group(0))
    if len(counts) != 1:
        notes.append(f"{len(counts)} lines of RTL check counts, so the checks were not seen active")
    else:
        result["counts"] = tuple(int(value) for value in counts[0].groups())
    notes += errors[:10]
    if notes:
        notes.append(f"log {log}")
    result["passed"] = not notes
    return result


def run_all(jobs, threads):
    """Run (design, rtl_root, entry, work, timeout, checks) jobs side by
    side within threads"""
    if not jobs:
        return []

    # A run given one thread still keeps close to two cores busy, so half
    # as many runs as threads go side by side.
    lanes = max(1, min(len(jobs), threads // 2))
    with ThreadPoolExecutor(max_workers=lanes) as pool:
        futures = [pool.submit(bench_run, design, rtl_root, entry, work, timeout, 1, checks)
                   for design, rtl_root, entry, work, timeout, checks in jobs]
        return [future.result() for future in futures]


# The polarity check acts only where a copy changes and the clear check's
# load only where a clear meets a push, which some tests never reach, so at
# least one run of a set must show each.
UNEXERCISED = {
    0: "no run changed a polarity copy, so the polarity check was never exercised",
    2: "no clear met a push in flight, so the shadow's load in a clear was never checked",
}


def unexercised(results):
    return [text for index, text in UNEXERCISED.items()
            if not any(result["counts"] and result["counts"][index] > 0 for result in results)]


def show(result, label=None):
    counts = result["counts"]
    figures = " ".join(f"{count:8d}" for count in counts) if counts else " ".join([f"{'-':>8}"] * 3)
    print(f"{label or result['name']:34s} {'pass' if result['passed'] else 'FAIL':6s} "
          f"{result['seconds']:7.1f}  {figures} {len(result['faults']):6d}")
    for line in result["faults"][:10] + result["notes"]:
        print(f"    {line}")


def heading(first):
    print(f"{first:34s} {'result':6s} {'seconds':>7s}  {'polarity':>8s} {'clears':>8s} {'pushes':>8s} "
          f"{'faults':>6s}")


# ----------------------------------------------------------------------
# Self-test on edited copies of the RTL
# ----------------------------------------------------------------------

LANE = "rtl/lane.sv"
DATAPATH = "rtl/lnk_datapath.sv"
TOP = "rtl/slvsec_tx.sv"
COPY_LOAD = "if (invert_load) begin"
LOAD_TERM = "invert_load <= !in_flight && !(start && rst_n) && (&lane_quiet_held);"
LANE_LOAD = ".invert_load  (invert_load),"
LANE_OFFER = ".cfg_invert   (cfg_lane_invert[n]),"
SHADOW_KEEP = ".KEEP        ({{LANES{1'b1}}, {LANES{1'b0}}, 1'b0})"

# name, test, edits (file, old, new), checks defined, fault expected
PROBES = [
    ("polarity load always on", "lane_invert",
     [(DATAPATH, LOAD_TERM, "invert_load <= 1'b1;")], True,
     r"polarity copy changed to [01] on an edge with the lane not quiet"),
    ("copy loads with payload", "lane_invert",
     [(LANE, COPY_LOAD, "if (invert_load || pair_valid) begin")], True,
     r"polarity copy changed to [01] with no load of it"),
    ("clear loads the copies with 0", "lane_invert",
     [(DATAPATH, LANE_LOAD, ".invert_load  (invert_load | cfg_clear),"),
      (DATAPATH, LANE_OFFER, ".cfg_invert   (cfg_lane_invert[n] & !cfg_clear),")], True,
     r"lane polarity copies [01]+ after a buffer clear edge, expected [01]+"),
    ("clear resets the shadow", "lane_invert",
     [(TOP, SHADOW_KEEP, ".KEEP        ('0)")], True,
     r"lane_invert shadow [01x]+ after a buffer clear edge, expected [01x]+"),
    ("checks left out", "lane_invert", [], False, None),
]

# a run that exercises neither check
ALONE = "resets"


class EditError(Exception):
    pass


def rtl_copy(design, rtl_root, folder, edits):
    """Copy of the design's sources under folder, with the edits made"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        shutil.copyfile(os.path.join(rtl_root, path), os.path.join(folder, path))
    for path, old, new in edits:
        target = os.path.join(folder, path)
        with open(target) as source:
            text = source.read()
        if text.count(old) != 1:
            raise EditError(f"{old.strip()!r} found {text.count(old)} times in {path}")
        with open(target, "w") as copy:
            copy.write(text.replace(old, new))


def entry_of(design, test):
    entries = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == f"+test={test}"]
    if len(entries) != 1:
        raise EditError(f"the design file lists {len(entries)} runs of +test={test}")
    return entries[0]


def self_test(design, rtl_root, work, timeout, threads):
    tests = sorted({probe[1] for probe in PROBES} | {ALONE})
    jobs = [(design, rtl_root, entry_of(design, test), os.path.join(work, "rtl"), timeout, True) for test in tests]
    cases = [(f"RTL, +test={test}", None) for test in tests]
    for index, (name, test, edits, checks, fault) in enumerate(PROBES):
        folder = os.path.join(work, f"probe_{index}")
        rtl_copy(design, rtl_root, os.path.join(folder, "src"), edits)
        jobs.append((design, os.path.join(folder, "src"), entry_of(design, test), folder, timeout, checks))
        cases.append((name, fault if checks else "checks off"))
    results = run_all(jobs, threads)

    heading("self-test run")
    outcomes = []
    for (label, fault), result in zip(cases, results):
        if fault is None:
            ok = result["passed"]
        elif fault == "checks off":
            # the bench passes, but the missing count line fails the run
            ok = not result["passed"] and result["bench"] == ["BENCH PASS"] and result["counts"] is None
        else:
            ok = not result["passed"] and any(re.search(fault, line) for line in result["faults"])
        outcomes.append(ok)
        show(result, label)
        print(f"    {'as expected' if ok else 'NOT as expected'}")

    # The resets run changes no polarity copy and meets no push with a
    # clear, so as a set of its own it must fail for both.
    alone = [results[tests.index(ALONE)]]
    missing_checks = unexercised(alone)
    ok = alone[0]["passed"] and missing_checks == list(UNEXERCISED.values())
    outcomes.append(ok)
    print(f"{'RTL, +test=' + ALONE + ' as the only run':34s} {'FAIL' if missing_checks else 'pass':6s}")
    for text in missing_checks or ["every check was exercised"]:
        print(f"    {text}")
    print(f"    {'as expected' if ok else 'NOT as expected'}")

    good = sum(outcomes)
    print(f"bench_rtl_checks self-test: {good} passed, {len(outcomes) - good} failed")
    return 0 if good == len(outcomes) else 1


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=ROOT, help="folder holding the design file's sources")
    parser.add_argument("--work", default="build/netcheck/bench_rtl_checks")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--self-test", action="store_true", help="run on edited copies of the RTL instead")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    rtl_root = os.path.abspath(args.rtl_root)
    try:
        with open(os.path.join(ROOT, args.design)) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"bench_rtl_checks: {error}  FAIL")
        return 1

    started = time.monotonic()
    if args.self_test:
        try:
            status = self_test(design, rtl_root, work, args.timeout, threads)
        except (EditError, OSError) as error:
            print(f"bench_rtl_checks self-test: {error}  FAIL")
            status = 1
        print(f"bench_rtl_checks self-test: {time.monotonic() - started:.1f} s")
        return status

    entries = design["bench"]["plusargs"]
    if not entries:
        print("bench_rtl_checks: the design file lists no bench runs  FAIL")
        return 1
    names = [run_name(entry) for entry in entries]
    if len(set(names)) != len(names):
        print("bench_rtl_checks: two bench runs share one set of plusargs  FAIL")
        return 1
    jobs = [(design, rtl_root, entry, work, args.timeout, True) for entry in entries]
    results = run_all(jobs, threads)

    heading("run")
    for result in results:
        show(result)
    passed = sum(result["passed"] for result in results)
    failed = len(results) - passed
    if passed == len(results):
        for text in unexercised(results):
            print(f"{text}  FAIL")
            failed += 1
    print(f"bench_rtl_checks: {time.monotonic() - started:.1f} s, "
          f"{sum(result['seconds'] for result in results):.1f} s in runs, {threads} threads")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
