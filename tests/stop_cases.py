#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stop_cases.py    Clock stop cases, seeds and grades
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stop_at_commit import DESIGNS, ROOT, bench_run, bench_sources, fault_kinds, grade_name, run_jobs, seed_list

SEEDS = list(range(1, 9))
DRAIN_LIMIT = 540
ACK_AFTER_END = 4

# Acknowledges and lines of each case, and what its lines must show
CASES = {
    "stop_late_phy":     {"acks": 4,  "lines": 8},
    "stop_mid_frame":    {"acks": 4,  "lines": 24},
    "stop_reset_window": {"acks": 51, "lines": 102},
    "stop_during_lines": {"acks": 4,  "lines": 8},
}

LINE = re.compile(r"stop case line: id (\d+), commit (-?\d+), ack fall (-?\d+), end before (-?\d+), start (\d+), "
                  r"end (\d+), drain (-?\d+) from the (commit|acknowledge's fall|end code before it|link reset's release), "
                  r"(-?\d+) from the commit(?:, link reset from edge (-?\d+) to (-?\d+), (-?\d+) from the release)?")
ACK = re.compile(r"stop case ack: (buffer empty|packet in flight|committed line|line being written) at the request, "
                 r"ack on edge (-?\d+) after the request, (?:(-?\d+) after the last end code|no end code since the request)")
SUMMARY = re.compile(r"stop case (\w+): (\d+) acknowledges, (\d+) lines, drain (-?\d+) by the bound, (-?\d+) from the "
                     r"commit, ack on edge (-?\d+), (?:none after an end code|(-?\d+) after the last end code)")
ABORTS = re.compile(r"link aborts seen (\d+), buffer clears .*")
FIGURES = ("stop_bound_cycles", "stop_ack_latency_cycles", "stop_ack_after_end_cycles")

# Faults by the check that found them
KINDS = [
    ("drain over the bound, link reset", re.compile(r"took its last end code \d+ edges after its .*, link reset")),
    ("drain over the bound", re.compile(r"took its last end code \d+ edges after its")),
    ("ack with a line being written", re.compile(r"lnk_stop_ack rose .* being written")),
    ("ack with a committed line unsent", re.compile(r"lnk_stop_ack rose .* not sent|waited in the buffer")),
    ("ack late after the end code", re.compile(r"lnk_stop_ack rose \d+ edges after the last end code")),
    ("ack before edge 3 or late idle ack", re.compile(r"lnk_stop_ack rose on edge \d+ after the request(, 3 at| with no)")),
    ("packet with the ack high", re.compile(r"lnk_stop_ack high while|packet in flight")),
    ("line lost, repeated or corrupted", re.compile(r"was lost|repeated or corrupted|arrived corrupted|never sent|"
                                                    r"not sent after the stop")),
    ("ID register", re.compile(r"ID reads 0x")),
]


def case_list(text):
    names = [word.strip() for word in text.split(",") if word.strip()]
    unknown = [name for name in names if name not in CASES]
    if unknown or not names:
        raise argparse.ArgumentTypeError(f"cases are {', '.join(CASES)}")
    return names


# ----------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------

def case_run(design, sources, case, seed, folder, timeout, options=()):
    result = bench_run(design, sources, [f"+test={case}", f"+seed={seed}"], folder, timeout, options)
    result.update(case=case, seed=seed, stop_lines=[], acks=[], summary=None, aborts=None)
    for line in (text.strip() for text in result["lines"]):
        if line.startswith("stop case line:"):
            match = LINE.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
                continue
            result["stop_lines"].append({"id": int(match.group(1)), "drain": int(match.group(7)),
                                         "source": match.group(8), "commit_drain": int(match.group(9)),
                                         "reset": match.group(10) is not None,
                                         "release_drain": int(match.group(12)) if match.group(12) else None})
        elif line.startswith("stop case ack:"):
            match = ACK.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
                continue
            result["acks"].append({"case": match.group(1), "latency": int(match.group(2)),
                                   "after_end": int(match.group(3)) if match.group(3) else None})
        elif line.startswith("stop case "):
            match = SUMMARY.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
            elif result["summary"] is not None:
                result["notes"].append("two summary lines of the case")
            else:
                result["summary"] = match
        elif ABORTS.fullmatch(line):
            result["aborts"] = int(ABORTS.fullmatch(line).group(1))
    if not result["lines"]:
        return result
    check_case(result)
    result["kinds"] = fault_kinds(result["faults"], KINDS)
    return result


def check_case(result):
    """The runner's own reading of the case, besides the bench's verdict"""
    notes = result["notes"]
    expected = CASES[result["case"]]
    lines = result["stop_lines"]
    acks = result["acks"]

    if len(acks) != expected["acks"]:
        notes.append(f"{len(acks)} acknowledges, {expected['acks']} expected")
    if len(lines) != expected["lines"]:
        notes.append(f"{len(lines)} lines sent, {expected['lines']} expected")
    for line in lines:
        if line["drain"] > DRAIN_LIMIT or line["drain"] < 0:
            notes.append(f"line {line['id']}: drain {line['drain']} from the {line['source']}, limit {DRAIN_LIMIT}"
                         f"{', after a link reset' if line['reset'] else ''}")
    for number, ack in enumerate(acks, 1):
        if ack["latency"] < 3:
            notes.append(f"acknowledge {number} on edge {ack['latency']} after the request")
        if ack["after_end"] is None and ack["latency"] > 4:
            notes.append(f"acknowledge {number} on edge {ack['latency']} with no end code since the request")
        if ack["after_end"] is not None and ack["after_end"] > ACK_AFTER_END:
            notes.append(f"acknowledge {number} {ack['after_end']} edges after the last end code")

    # the case must reach the state that it is written for
    sources = {line["source"] for line in lines}
    if result["case"] in ("stop_late_phy", "stop_during_lines"):
        if not {"acknowledge's fall", "end code before it"} <= sources:
            notes.append("no line held over a stop and none waiting behind it")
    if result["case"] == "stop_mid_frame" and any(ack["case"] != "line being written" for ack in acks):
        notes.append("a request found no line being written")
    if result["case"] == "stop_reset_window" and (not any(line["reset"] for line in lines) or not result["aborts"]):
        notes.append("no line met by a link reset, or no packet aborted")

    summary = result["summary"]
    if summary is None:
        notes.append("no summary line of the case")
    elif (summary.group(1) != result["case"] or int(summary.group(2)) != len(acks) or
          int(summary.group(3)) != len(lines) or
          (lines and int(summary.group(4)) != max(line["drain"] for line in lines))):
        notes.append("the bench's summary disagrees with its lines")
    absent = [name for name in FIGURES if name not in result["figures"]]
    if absent:
        notes.append(f"no FIGURE {', '.join(absent)}")


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def worst(values, empty="-"):
    values = [value for value in values if value is not None]
    return max(values) if values else empty


def show_runs(grade, results):
    print(f"{'grade':7s} {'case':17s} {'seed':>4s} {'result':6s} {'lines':>5s} {'acks':>4s} {'drain':>5s} "
          f"{'commit':>6s} {'reset':>5s} {'ack':>5s} {'after':>5s} {'seconds':>7s}")
    for result in results:
        lines = result["stop_lines"]
        print(f"{grade:7s} {result['case']:17s} {result['seed']:4d} {'pass' if not result['notes'] else 'FAIL':6s} "
              f"{len(lines):5d} {len(result['acks']):4d} {worst(line['drain'] for line in lines):>5} "
              f"{worst(line['commit_drain'] for line in lines):>6} "
              f"{worst(line['release_drain'] for line in lines):>5} "
              f"{worst(ack['latency'] for ack in result['acks']):>5} "
              f"{worst(ack['after_end'] for ack in result['acks']):>5} {result['seconds']:7.1f}")
        for kind, count in sorted(result.get("kinds", {}).items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:12]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


def show_cases(grade, cases, results):
    print(f"\n{grade}: worst over the seeds (lnk_clk edges)")
    print(f"{'case':17s} {'runs':>4s} {'failed':>6s} {'drain':>5s} {'over':>4s} {'commit':>6s} {'reset':>5s} "
          f"{'ack':>5s} {'idle':>4s} {'after':>5s}")
    for case in cases:
        runs = [result for result in results if result["case"] == case]
        lines = [line for result in runs for line in result["stop_lines"]]
        acks = [ack for result in runs for ack in result["acks"]]
        print(f"{case:17s} {len(runs):4d} {sum(bool(result['notes']) for result in runs):6d} "
              f"{worst(line['drain'] for line in lines):>5} "
              f"{sum(line['drain'] > DRAIN_LIMIT for line in lines):4d} "
              f"{worst(line['commit_drain'] for line in lines):>6} "
              f"{worst(line['release_drain'] for line in lines):>5} "
              f"{worst(ack['latency'] for ack in acks):>5} "
              f"{worst(ack['latency'] for ack in acks if ack['after_end'] is None):>4} "
              f"{worst(ack['after_end'] for ack in acks):>5}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--test", type=case_list, default=list(CASES), help="comma-separated cases, all unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 to 8 unless given")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design file's RTL")
    parser.add_argument("--netlist", help="gate netlist to run instead of the RTL")
    parser.add_argument("--netlist-options", default="", help="simulator options of the netlist run")
    parser.add_argument("--work", default="build/netcheck/stop_cases")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    rtl_root = os.path.abspath(args.rtl_root)
    options = shlex.split(args.netlist_options)

    grades = []
    for path in args.design or DESIGNS:
        try:
            with open(os.path.join(ROOT, path)) as handle:
                design = json.load(handle)
            grades.append((path, design, grade_name(design)))
        except (OSError, ValueError, KeyError) as error:
            print(f"stop_cases: {path}: {error}  FAIL")
            return 1

    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        sources = bench_sources(design, rtl_root, args.netlist)
        for case in args.test:
            for seed in args.seeds:
                folder = os.path.join(work, os.path.splitext(os.path.basename(path))[0], case, f"seed_{seed}")
                jobs.append((case_run, (design, sources, case, seed, folder, args.timeout, options)))
    results = run_jobs(jobs, threads)

    print(f"clock stop cases on {args.netlist or rtl_root}, drain limit {DRAIN_LIMIT} lnk_clk edges from the latest "
          f"of the commit, the edge after the acknowledge falls and the end code before\n")
    failed = 0
    runs_a_grade = len(args.test) * len(args.seeds)
    for index, (path, design, grade) in enumerate(grades):
        runs = results[index * runs_a_grade:(index + 1) * runs_a_grade]
        show_runs(grade, runs)
        show_cases(grade, args.test, runs)
        print()
        failed += sum(bool(result["notes"]) for result in runs)
    print(f"stop_cases: {time.monotonic() - started:.1f} s, {sum(r['seconds'] for r in results):.1f} s in runs, "
          f"{threads} threads")
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"stop_cases: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
