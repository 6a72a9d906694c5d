#!/usr/bin/env python3
# ----------------------------------------------------------------------
# config_reload.py    Link working copies across lnk_rst_n, both grades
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
SEEDS = [1]
PARTS = {"A": 8, "B": 10, "C": 7}

# Release 2.4, whose working copies load on every start with the
# frame-start flag
RELEASE_2_4 = "475d1a0"

CALIBRATION = re.compile(r"config reload calibration: packet (\d+) edges from start code to end code, "
                         r"commit (\d+) pix_clk edges after beat 511")
SETTING = r"RAW1[02] on lanes [01]+"
CASE = re.compile(r"config reload case: (?P<name>"
                  r"A (?:raw10|lane_enable), cut (?P<cut>\d+) edges, (?P<aborts>\d+) aborted, "
                  rf"frame {SETTING}, next frame {SETTING}"
                  r"|B, [\d.]+ ns before edge -?\d+ of the end code, "
                  rf"(?P<decision>end code taken|line 0 sent again), frame {SETTING}"
                  r"|C, -?[\d.]+ periods from the ready edge, "
                  r"(?P<position>packet started before the reset|ready on edge (?P<ready>-?\d+) of the reset|"
                  rf"line never ready), frame {SETTING}"
                  r"), (?P<faults>\d+) faults")
SUMMARY = re.compile(r"config reload: case (\w+), (\d+) cases, (\d+) failed, end code taken (\d+), "
                     r"line 0 sent again (\d+)")
FAULT = re.compile(r"\s*-?[\d.]+ ns  FAULT  (.*)")

# Faults by the check that found them
KINDS = [
    ("frame setting at the PHY", re.compile(rf": line \d+ of frame \d+ sent as {SETTING} \(h3 0x2[bc]\), "
                                            rf"the frame's setting is {SETTING}")),
    ("packet format", re.compile(r"sent as RAW1[02] (inside|, configuration allows)|came on lanes")),
    ("line lost or corrupted", re.compile(r"was lost|never sent|repeated or corrupted|arrived corrupted|"
                                          r"gave \d+ packets|where line \d+ was due")),
    ("case set-up", re.compile(r"push had not ended|shadow not at|not ready in the reset|cut no packet")),
    ("ID register", re.compile(r"ID reads 0x")),
]
FORMAT = ("frame setting at the PHY", "packet format")

# A line that becomes ready on these edges of the reset, counted from its
# first edge, had not started when the reset fell.
READY_IN_WINDOW = (0, 1)


def kind_of(fault):
    return next((name for name, pattern in KINDS if pattern.search(fault)), "other")


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def reload_run(design, sources, seed, part, folder, timeout):
    result = bench_run(design, sources, ["+test=config_reload", f"+seed={seed}", f"+case={part}"], folder, timeout)
    result.update(seed=seed, part=part, cases=[], summary=None, calibration=None, outside=[])
    notes = result["notes"]
    pending = []
    for line in (text.strip() for text in result["lines"]):
        fault = FAULT.fullmatch(line)
        if fault:
            pending.append(fault.group(1))
        elif line.startswith("config reload calibration:"):
            match = CALIBRATION.fullmatch(line)
            if not match or result["calibration"] is not None:
                notes.append(f"unparsed or repeated line: {line}")
            else:
                result["calibration"] = (int(match.group(1)), int(match.group(2)))
                result["outside"] += pending
                pending = []
        elif line.startswith("config reload case:"):
            match = CASE.fullmatch(line)
            if not match:
                notes.append(f"unparsed line: {line}")
                continue
            case = {"name": match.group("name"), "part": match.group("name")[0],
                    "aborts": int(match.group("aborts") or 0), "decision": match.group("decision"),
                    "position": match.group("position"),
                    "ready": None if match.group("ready") is None else int(match.group("ready")),
                    "faults": int(match.group("faults")), "messages": pending}
            pending = []
            result["cases"].append(case)
        elif line.startswith("config reload:"):
            match = SUMMARY.fullmatch(line)
            if not match or result["summary"] is not None:
                notes.append(f"unparsed or repeated summary: {line}")
            else:
                result["summary"] = match
    result["outside"] += pending
    result["kinds"] = fault_kinds(result["faults"], KINDS)
    if not result["lines"]:
        return result

    # The runner's own reading: every case of the part ran, each case's
    # faults were printed in full, and the sweeps reached what they aim at.
    cases = result["cases"]
    if result["calibration"] is None:
        notes.append("no calibration line")
    if len(cases) != PARTS[part]:
        notes.append(f"{len(cases)} cases, {PARTS[part]} in part {part}")
    for case in cases:
        if len(case["messages"]) != case["faults"]:
            notes.append(f"{case['name']}: {case['faults']} faults counted, {len(case['messages'])} printed")
        if case["part"] == "A" and case["aborts"] == 0:
            notes.append(f"{case['name']}: the reset cut no packet")
    decisions = {case["decision"] for case in cases if case["part"] == "B"}
    if part == "B" and decisions != {"end code taken", "line 0 sent again"}:
        notes.append(f"the end code sweep gave only: {', '.join(sorted(decisions)) or 'nothing'}")
    positions = [case for case in cases if case["part"] == "C"]
    if part == "C" and not (any(case["ready"] is None for case in positions)
                            and any((case["ready"] or 0) >= 1 for case in positions)
                            and any(case["ready"] == 0 for case in positions)):
        notes.append("the ready sweep missed a line started before the reset, ready on edge 0 or ready in it")
    summary = result["summary"]
    if summary is None:
        notes.append("no summary line")
    elif int(summary.group(2)) != len(cases) or int(summary.group(3)) != sum(bool(c["faults"]) for c in cases):
        notes.append("the bench's summary disagrees with its case lines")
    return result


def listed_case(case):
    """A line ready about the reset's fall that waited for the release and
    took the old setting, with nothing but format faults"""
    return (case["part"] == "C" and case["ready"] in READY_IN_WINDOW and case["faults"] > 0
            and all(kind_of(message) in FORMAT for message in case["messages"]))


def judge(result, listed):
    """Each failing case as a note of its own, and the cases of the listed
    miss apart; the list of them is returned"""
    notes = result["notes"]
    shown = [case for case in result["cases"] if listed_case(case)] if listed else []
    for case in result["cases"]:
        if case["faults"] and case not in shown:
            notes.append(f"{case['name']}: {case['faults']} faults, first {(case['messages'] or ['not printed'])[0]}")
    for message in result["outside"]:
        notes.append(f"outside the cases: {message}")
    if shown and "BENCH FAIL" in notes and all(not case["faults"] or case in shown for case in result["cases"]) \
            and not result["outside"]:
        notes.remove("BENCH FAIL")
    return shown


def catch_run(design, sources, seed, folder, timeout):
    """The three parts at one grade, with the listed miss's cases apart.
    The run counts when every part reached the bench's verdict."""
    result = {"seed": seed, "notes": [], "ran": True}
    for part in PARTS:
        run = reload_run(design, sources, seed, part, os.path.join(folder, f"part_{part}"), timeout)
        judge(run, True)
        result["ran"] = result["ran"] and run["ran"]
        result["notes"] += [f"part {part}: {note}" for note in run["notes"]]
    return result


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def show_runs(grade, results):
    print(f"{'grade':7s} {'part':4s} {'seed':>4s} {'result':6s} {'cases':>5s} {'failed':>6s} {'lines':>5s} "
          f"{'seconds':>7s}")
    for result in results:
        failed = sum(bool(case["faults"]) for case in result["cases"])
        print(f"{grade:7s} {result['part']:4s} {result['seed']:4d} {'pass' if not result['notes'] else 'FAIL':6s} "
              f"{len(result['cases']):5d} {failed:6d} {result['checked'] or 0:5d} {result['seconds']:7.1f}")
        for kind, count in sorted(result["kinds"].items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:8]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


def show_cases(grade, results):
    print(f"\n{grade}: cases")
    for result in results:
        for case in result["cases"]:
            print(f"    {case['name']:64s} {case['faults']:3d} faults")


# ----------------------------------------------------------------------
# Release 2.4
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
    """Release 2.4 must send a frame at the PHY in another setting than its
    first start's in part A and in part B, every run must reach the bench's
    verdict, and no fault may be of another kind than the setting's or the
    ID, which is release 2.4's own"""
    broken = ("simulator exit", "ran past", "missing", "no log", "unparsed", "the bench ran at", "bench result",
              "no calibration", "no summary", "the bench's summary")
    problems = [f"{grade} part {r['part']}: {'; '.join(r['notes'][:3])}" for r in results
                if any(note.startswith(broken) for note in r["notes"])]
    for part in ("A", "B"):
        caught = [case for result in results for case in result["cases"] if case["part"] == part
                  and any(kind_of(message) == "frame setting at the PHY" for message in case["messages"])]
        print(f"{grade:7s} release {RELEASE_2_4} part {part}: {len(caught)} cases sent a line in another setting "
              f"than the frame's")
        if not caught:
            problems.append(f"{grade} part {part}: no line sent in another setting than the frame's")
    for result in results:
        messages = result["outside"] + [message for case in result["cases"] for message in case["messages"]]
        for message in messages:
            kind = kind_of(message)
            if kind not in FORMAT and not (kind == "ID register" and message in result["outside"]):
                problems.append(f"{grade} part {result['part']}: fault of kind {kind}: {message}")
    return problems


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 unless given")
    parser.add_argument("--work", default="build/netcheck/config_reload")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--listed", metavar="ROW",
                        help="a row of signoff/pending that lists the load in the reset's first edges: the cases "
                             "of a line ready on edge 0 or 1 of the reset count as that listed miss")
    parser.add_argument("--require-listed", action="store_true",
                        help="fail unless the listed miss is seen, so that a fixed miss leaves its row")
    parser.add_argument("--release-2-4", action="store_true",
                        help=f"run on release 2.4's RTL from commit {RELEASE_2_4}, which must fail")
    args = parser.parse_args()
    if args.release_2_4 and args.listed:
        parser.error("--listed judges this RTL, not release 2.4's")

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    grades = []
    for path in args.design or DESIGNS:
        try:
            with open(os.path.join(ROOT, path)) as handle:
                design = json.load(handle)
            grades.append((path, design, grade_name(design)))
        except (OSError, ValueError, KeyError) as error:
            print(f"config_reload: {path}: {error}  FAIL")
            return 1

    if args.listed:
        pending = os.path.join(ROOT, "signoff", "pending")
        rows = []
        if os.path.isfile(pending):
            with open(pending) as text:
                rows = [line.split()[0] for line in text if line.strip()]
        if args.listed not in rows:
            print(f"config_reload: {args.listed} is no row of signoff/pending  FAIL")
            return 1

    rtl_root = ROOT
    if args.release_2_4:
        rtl_root = os.path.join(work, "release_2_4")
        try:
            release_tree(grades[0][1], RELEASE_2_4, rtl_root)
        except (OSError, subprocess.CalledProcessError) as error:
            print(f"config_reload: release {RELEASE_2_4}: {error}  FAIL")
            return 1

    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        sources = [DEFINE] + bench_sources(design, rtl_root, None)
        base = os.path.join(work, os.path.splitext(os.path.basename(path))[0])
        for part in PARTS:
            for seed in args.seeds:
                folder = os.path.join(base, f"part_{part}_seed_{seed}")
                jobs.append((path, (design, sources, seed, part, folder, args.timeout)))
    results = run_jobs([(reload_run, arguments) for _, arguments in jobs], threads)

    print(f"link working copies across lnk_rst_n on {rtl_root}: A cuts line 0 after a push, B meets its last "
          f"end code, C falls about the edge at which line 0 becomes ready\n")
    failed = 0
    listed_seen = 0
    problems = []
    for path, design, grade in grades:
        runs = [result for (owner, _), result in zip(jobs, results) if owner == path]
        listed = []
        if not args.release_2_4:
            for result in runs:
                listed += judge(result, bool(args.listed))
        show_runs(grade, runs)
        show_cases(grade, runs)
        for case in listed:
            print(f"    listed miss {args.listed}: {case['name']}: {case['messages'][0]}")
        listed_seen += len(listed)
        print()
        failed += sum(bool(result["notes"]) for result in runs)
        if args.release_2_4:
            problems += release_verdict(grade, runs)
    cases = sum(len(result["cases"]) for result in results)
    print(f"config_reload: {cases} cases in {len(results)} runs, {time.monotonic() - started:.1f} s, "
          f"{sum(result['seconds'] for result in results):.1f} s in runs, {threads} threads")
    if args.release_2_4:
        for problem in problems[:20]:
            print(f"    {problem}")
        print(f"config_reload on release {RELEASE_2_4}: {failed} of {len(results)} runs failed, "
              f"{'as required' if not problems else 'NOT as required'}")
        print(f"config_reload release 2.4: {'pass' if not problems else 'FAIL'}")
        return 1 if problems else 0
    passed = len(results) - failed
    if args.listed and args.require_listed and not listed_seen:
        print(f"config_reload: the listed miss {args.listed} was not seen, so its row is stale")
        failed += 1
    print(f"{passed} passed, {failed} failed"
          + (f", {listed_seen} cases of the listed miss {args.listed}" if args.listed else ""))
    print(f"config_reload: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
