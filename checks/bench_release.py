#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_release.py    A release's bench on this checkout's RTL
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

from bench_rtl_checks import (ERROR, PERIOD, RESULT, SIMULATE, EditError, grade_plusargs, link_period,
                              rtl_copy, run_name)
from simulation import ROOT, design_models, missing

GRADES = ["design.json", "design-140.json"]
FAULT = re.compile(r"\s*[\d.]+ ns  FAULT  (.*)")

# the bench prints no more than this many of its faults
SHOWN_FAULTS = 40


class TableError(Exception):
    pass


# ----------------------------------------------------------------------
# The release's bench from its commit
# ----------------------------------------------------------------------

def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, check=True, capture_output=True, text=True).stdout


def release_bench(commit, folder):
    """Bench files of the commit's design files, written under folder, and
    the runs of each grade as (grade, test, plusargs, lnk_clk period)"""
    benches, runs = [], []
    for grade in GRADES:
        design = json.loads(git("show", f"{commit}:{grade}"))
        bench = design["bench"]
        benches.append({key: bench[key] for key in ("top", "files", "inc")})
        period = link_period(design)
        tests = [entry.split()[0].removeprefix("+test=") for entry in bench["plusargs"]]
        if not bench["plusargs"] or len(set(tests)) != len(tests):
            raise TableError(f"{grade} of {commit} must list each test once")
        runs += [(grade, test, entry, period) for test, entry in zip(tests, bench["plusargs"])]
    if any(bench != benches[0] for bench in benches):
        raise TableError(f"the design files of {commit} name different benches")

    bench = benches[0]
    paths = list(bench["files"])
    for include in bench["inc"]:
        paths += git("ls-tree", "-r", "--name-only", commit, "--", include).split()
    for path in dict.fromkeys(paths):
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as copy:
            copy.write(git("show", f"{commit}:{path}"))
    return bench, runs


# ----------------------------------------------------------------------
# Expected failures
# ----------------------------------------------------------------------

def load_table(path, runs):
    """Entries of the table, each with the (grade, test) runs it covers"""
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    if set(table) != {"failure"}:
        raise TableError(f"{path} must hold [[failure]] entries alone")
    tests = {(grade, test) for grade, test, _, _ in runs}
    entries = []
    for number, item in enumerate(table["failure"], 1):
        if set(item) != {"runs", "grades", "message", "reason"} or not str(item["reason"]).strip():
            raise TableError(f"entry {number} of {path} needs runs, grades, message and a reason, and no more")
        covered = set()
        for grade in item["grades"]:
            for test in item["runs"]:
                pairs = {pair for pair in tests if pair[0] == grade and test in ("*", pair[1])}
                if not pairs:
                    raise TableError(f"entry {number} of {path}: no run {test} in {grade}")
                covered |= pairs
        try:
            pattern = re.compile(item["message"])
        except re.error as error:
            raise TableError(f"entry {number} of {path}: {error}") from None
        entries.append({"number": number, "pattern": pattern, "message": item["message"],
                        "reason": item["reason"], "runs": covered})
    return entries


# ----------------------------------------------------------------------
# One bench run
# ----------------------------------------------------------------------

def bench_run(design, rtl_root, bench_root, bench, run, work, timeout):
    """Simulate one run. Its problems are what no table entry can excuse,
    its messages the bench's own faults."""
    grade, test, entry, period = run
    folder = os.path.join(work, grade.removesuffix(".json"), run_name(entry))
    result = {"grade": grade, "test": test, "entry": entry, "seconds": 0.0, "bench": [],
              "lines": 0, "messages": [], "problems": [], "log": os.path.join(folder, "bench.log")}
    problems = result["problems"]
    try:
        plusargs = grade_plusargs(entry.split(), period)
    except ValueError as error:
        problems.append(str(error))
        return result

    sources = design_models(design)
    sources += [f"+incdir+{os.path.join(bench_root, include)}" for include in bench["inc"]]
    sources += [os.path.join(rtl_root, path) for path in design["files"]]
    sources += [os.path.join(bench_root, path) for path in bench["files"]]
    absent = missing([path for path in sources if not path.startswith("+")] + [SIMULATE])
    if absent:
        problems.append(f"missing {', '.join(absent[:3])}")
        return result

    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")
    log = result["log"]
    if os.path.exists(log):
        os.remove(log)

    # own session, so that a time-out ends the simulator too
    started = time.monotonic()
    process = subprocess.Popen([SIMULATE, bench["top"], log, "-f", file_list] + plusargs, cwd=folder,
                               env=dict(os.environ, THREADS="1"), stdout=subprocess.DEVNULL,
                               stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        process.wait()
        status = None
    result["seconds"] = time.monotonic() - started
    if status is None:
        problems.append(f"ran past {timeout} s")
        return result
    if not os.path.isfile(log):
        problems.append(f"no log from the simulator (exit {status})")
        return result
    with open(log, errors="replace") as text:
        lines = text.read().splitlines()

    # Result lines
    result["bench"] = [line.strip() for line in lines if line.startswith("BENCH ")]
    result["messages"] = [match.group(1) for match in map(FAULT.fullmatch, lines) if match]
    totals = [match for match in (RESULT.fullmatch(line.strip()) for line in lines) if match]
    periods = [float(match.group(1)) for match in map(PERIOD.fullmatch, lines) if match]
    if len(periods) != 1 or abs(periods[0] - period) > 5e-5:
        problems.append(f"the bench ran at lnk_clk periods {periods} ns, the grade is {period} ns")
    if status != 0:
        problems.append(f"simulator exit {status}")
    problems += [line.strip() for line in lines if ERROR.match(line)][:10]
    if len(totals) != 1:
        problems.append(f"{len(totals)} lines of checked lines and faults")
        return result
    checked, faults = (int(value) for value in totals[0].groups())
    result["lines"] = checked
    if checked == 0:
        problems.append("no line was checked")

    # A fault beyond those printed has no message to match.
    if faults != len(result["messages"]) or faults > SHOWN_FAULTS:
        problems.append(f"{faults} faults counted, {len(result['messages'])} printed")
    if result["bench"] != ["BENCH FAIL" if faults else "BENCH PASS"]:
        problems.append(f"bench result {' / '.join(result['bench']) or 'missing'} with {faults} faults")
    return result


def run_all(design, rtl_root, bench_root, bench, runs, work, timeout, threads):
    # a run on one thread keeps close to two cores busy
    lanes = max(1, min(len(runs), threads // 2))
    with ThreadPoolExecutor(max_workers=lanes) as pool:
        futures = [pool.submit(bench_run, design, rtl_root, bench_root, bench, run, work, timeout)
                   for run in runs]
        return [future.result() for future in futures]


# ----------------------------------------------------------------------
# Judging the runs against the table
# ----------------------------------------------------------------------

def judge(results, entries):
    """Outcome of each run, the entries' matches and the check's faults"""
    seen = {entry["number"]: 0 for entry in entries}
    rows, faults = [], []
    for result in results:
        pair = (result["grade"], result["test"])
        label = f"{result['grade']} {result['entry']}"
        own = [entry for entry in entries if pair in entry["runs"]]
        matched = set()
        unexpected = []
        for message in result["messages"]:
            hits = [entry for entry in own if entry["pattern"].fullmatch(message)]
            matched |= {entry["number"] for entry in hits}
            if not hits:
                unexpected.append(message)
        stale = [entry for entry in own if entry["number"] not in matched]
        for number in matched:
            seen[number] += 1

        faults += [f"{label}: {problem}" for problem in result["problems"]]
        faults += [f"{label}: unexpected failure: {message}" for message in unexpected]
        faults += [f"{label}: entry {entry['number']} not seen: {entry['message']}" for entry in stale]
        if result["problems"] or unexpected or stale:
            outcome = "FAIL"
        elif result["messages"]:
            outcome = "expected"
        else:
            outcome = "pass"
        rows.append((result, outcome))
    return rows, seen, faults


def report(rows, entries, seen, faults):
    print(f"{'grade':16s} {'run':46s} {'result':9s} {'seconds':>7s} {'lines':>5s} {'faults':>6s}")
    for result, outcome in rows:
        print(f"{result['grade']:16s} {result['entry']:46s} {outcome:9s} {result['seconds']:7.1f} "
              f"{result['lines']:5d} {len(result['messages']):6d}")
        for message in dict.fromkeys(result["messages"]):
            print(f"    {message}")
        if outcome == "FAIL":
            print(f"    log {result['log']}")
    print()
    print(f"{'entry':5s} {'runs':>4s} {'seen':>4s}  message and reason")
    for entry in entries:
        print(f"{entry['number']:5d} {len(entry['runs']):4d} {seen[entry['number']]:4d}  {entry['message']}")
        print(f"{'':16s}{entry['reason']}")
    print()
    for text in faults:
        print(f"FAIL  {text}")


def counts(rows):
    outcomes = [outcome for _, outcome in rows]
    return {name: outcomes.count(name) for name in ("pass", "expected", "FAIL")}


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

ID_FILE = "rtl/ring_regs.sv"
ID_LINE = re.compile(r"^\s*localparam logic \[31:0\] ID_VALUE\s*= (.*);", re.M)
SHADOW_KEEP = ".KEEP        ({{LANES{1'b1}}, {LANES{1'b0}}, 1'b0})"
# No reset reaches 2.4's request synchronizer, so the probe gives it one
# and holds it there.
REQUEST_SYNC = ".HAS_RESET (1'b0)\n    ) u_req_sync (\n        .clk   (clk),\n        .rst_n (1'b1),"
REQUEST_HELD = ".HAS_RESET (1'b1)\n    ) u_req_sync (\n        .clk   (clk),\n        .rst_n (1'b0),"

# name, edits (file, old, new), the check's fault that must show, and
# whether that is its only fault. With the release's own ID every entry that
# names ID must be stale and every other entry still seen, with no other
# fault, which shows that the ID alone explains the failures listed for it.
PROBES = [
    ("clear resets the lane_invert shadow", [("rtl/slvsec_tx.sv", SHADOW_KEEP, ".KEEP        ('0)")],
     r"unexpected failure: polarity of lanes [01]+ not kept through a buffer clear .*", False),
    ("request synchronizer held in reset", [("rtl/cfg_push_rx.sv", REQUEST_SYNC, REQUEST_HELD)],
     r"unexpected failure: .*", False),
]


def show_case(name, tally, faults, ok):
    print(f"{name:40s} {tally['pass']:3d} pass {tally['expected']:3d} expected {tally['FAIL']:3d} FAIL  "
          f"{'as expected' if ok else 'NOT as expected'}")
    for text in faults[:4]:
        print(f"    {text}")
    if len(faults) > 4:
        print(f"    and {len(faults) - 4} more")


def id_value(text, where):
    values = ID_LINE.findall(text)
    if len(values) != 1:
        raise EditError(f"{len(values)} ID_VALUE lines in {where}")
    return values[0]


def id_probe(release, commit):
    """The RTL with the release's ID in place of its own"""
    with open(os.path.join(ROOT, ID_FILE)) as source:
        own = id_value(source.read(), ID_FILE)
    theirs = id_value(git("show", f"{commit}:{ID_FILE}"), f"{ID_FILE} of {commit}")
    if own == theirs:
        raise EditError(f"this RTL's ID is release {release}'s, {own}")
    return (f"ID of release {release}", [(ID_FILE, own, theirs)], r"entry \d+ not seen: .*", True)


def self_test(release, commit, design, bench_root, bench, runs, entries, work, timeout, threads):
    """The table must pass on this RTL, and fail with any entry dropped and
    on each edited copy of the RTL"""
    probes = [id_probe(release, commit)] + PROBES
    outcomes = []
    results = run_all(design, ROOT, bench_root, bench, runs, os.path.join(work, "rtl"), timeout, threads)
    rows, _, faults = judge(results, entries)
    outcomes.append(not faults)
    show_case("this RTL", counts(rows), faults, outcomes[-1])

    # table short of one entry
    for entry in entries:
        rows, _, faults = judge(results, [other for other in entries if other is not entry])
        outcomes.append(bool(faults) and all(": unexpected failure: " in text for text in faults))
        show_case(f"this RTL, entry {entry['number']} dropped", counts(rows), faults, outcomes[-1])

    # edited copies of the RTL
    for index, (name, edits, fault, alone) in enumerate(probes):
        folder = os.path.join(work, f"probe_{index}")
        rtl_copy(design, ROOT, os.path.join(folder, "src"), edits)
        results = run_all(design, os.path.join(folder, "src"), bench_root, bench, runs, folder, timeout, threads)
        rows, _, faults = judge(results, entries)
        ok = any(re.search(fault, text) for text in faults)
        if alone:
            stale = {int(number) for number in re.findall(r"entry (\d+) not seen", "\n".join(faults))}
            named = {entry["number"] for entry in entries if "ID" in entry["message"]}
            ok = ok and all(re.search(fault, text) for text in faults) and stale == named and \
                not any(result["problems"] for result in results)
        outcomes.append(ok)
        show_case(name, counts(rows), faults, ok)

    good = sum(outcomes)
    print(f"bench_release self-test: {good} passed, {len(outcomes) - good} failed")
    return 0 if good == len(outcomes) else 1


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release whose bench runs, such as 2.3")
    parser.add_argument("--commit", required=True, help="commit that holds the release's bench")
    parser.add_argument("--design", default="design.json", help="design file of this checkout's RTL")
    parser.add_argument("--expected", help="table of expected failures, checks/bench_2_3_expected.toml for 2.3")
    parser.add_argument("--work", help="work folder, build/netcheck/bench_2_3 for 2.3")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--self-test", action="store_true", help="run on edited copies of the RTL too")
    args = parser.parse_args()

    stem = args.release.replace(".", "_").replace("-", "_")
    expected = args.expected or f"checks/bench_{stem}_expected.toml"
    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work or f"build/netcheck/bench_{stem}")
    bench_root = os.path.join(work, f"bench_{args.release}")
    label = f"bench_release {args.release}"
    started = time.monotonic()
    try:
        with open(os.path.join(ROOT, args.design)) as handle:
            design = json.load(handle)
        bench, runs = release_bench(args.commit, bench_root)
        entries = load_table(os.path.join(ROOT, expected), runs)
        if args.self_test:
            status = self_test(args.release, args.commit, design, bench_root, bench, runs, entries, work,
                               args.timeout, threads)
            print(f"{label} self-test: {time.monotonic() - started:.1f} s, {threads} threads")
            return status
    except (OSError, ValueError, KeyError, TableError, EditError, subprocess.CalledProcessError) as error:
        print(f"{label}: {error}  FAIL")
        return 1

    results = run_all(design, ROOT, bench_root, bench, runs, work, args.timeout, threads)
    rows, seen, faults = judge(results, entries)
    report(rows, entries, seen, faults)
    tally = counts(rows)
    print(f"{label}: bench of {args.commit} on this RTL, {len(runs)} runs, {tally['pass']} pass, "
          f"{tally['expected']} expected failures, {tally['FAIL']} failed")
    print(f"{label}: {time.monotonic() - started:.1f} s, "
          f"{sum(result['seconds'] for result in results):.1f} s in runs, {threads} threads")
    print(f"{len(runs) - tally['FAIL']} passed, {tally['FAIL']} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
