#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_order.py    Lane polarity after each order of reset releases
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stop_at_commit import DESIGNS, ROOT, bench_run, bench_sources, grade_name, run_jobs, seed_list

SEEDS = [1, 2, 3, 4]
CASES = ["pix, lnk, ring", "pix, ring, lnk", "lnk, pix, ring", "lnk, ring, pix", "ring, pix, lnk", "ring, lnk, pix",
         "together", "pix alone", "lnk alone", "ring alone"]

CHECK = re.compile(r"check reset order, (.+?)\s+(passed|FAILED, \d+ faults) \(\d+ lines\)")
NOTE = re.compile(r"\s*[\d.]+ ns  note   reset order (.+?): CONFIG (0x[0-9a-f]{8}), lanes ([01]+) to ([01]+)"
                  r"(?: from word (-?\d+) after the ring's release)?, (\d+) packets, (\d+) held in the old polarity")
SUMMARY = re.compile(r"reset order: (\d+) cases, (\d+) failed(?:: (.*))?")


def order_run(design, sources, seed, folder, timeout, options=()):
    result = bench_run(design, sources, ["+test=reset_order", f"+seed={seed}"], folder, timeout, options)
    result["seed"] = seed
    cases = {}
    for line in result["lines"]:
        match = CHECK.fullmatch(line.strip())
        if match:
            cases.setdefault(match.group(1), {})["passed"] = match.group(2) == "passed"
            continue
        match = NOTE.fullmatch(line)
        if match:
            case = cases.setdefault(match.group(1), {})
            case["config"] = match.group(2)
            case["word"] = int(match.group(5)) if match.group(5) else None
            case["packets"] = int(match.group(6))
            case["held"] = int(match.group(7))
        elif line.startswith("reset order:") and not SUMMARY.fullmatch(line.strip()):
            result["notes"].append(f"unparsed line: {line.strip()}")
    result["cases"] = cases
    if not result["lines"]:
        return result

    notes = result["notes"]
    absent = [name for name in CASES if "passed" not in cases.get(name, {}) or "held" not in cases.get(name, {})]
    if absent:
        notes.append(f"no result for the cases {'; '.join(absent)}")
    failed = [name for name in CASES if cases.get(name, {}).get("passed") is False]
    if failed:
        notes.append(f"failed cases: {'; '.join(failed)}")
    summaries = [match for match in (SUMMARY.fullmatch(line.strip()) for line in result["lines"]) if match]
    if len(summaries) != 1 or int(summaries[0].group(1)) != len(CASES) or int(summaries[0].group(2)) != len(failed):
        notes.append("the bench's summary of the cases is missing or disagrees with its checks")
    return result


def show_cases(grade, results):
    seeds = " ".join(f"{result['seed']:>4d}" for result in results)
    print(f"{grade:7s} {'case':16s} {seeds}  {'held':>4s} {'word':>9s}")
    for name in CASES:
        marks = []
        held = 0
        words = []
        for result in results:
            case = result["cases"].get(name, {})
            marks.append({True: "pass", False: "FAIL"}.get(case.get("passed"), "-"))
            held += case.get("held", 0)
            if case.get("word") is not None:
                words.append(case["word"])
        span = f"{min(words)}..{max(words)}" if words else "-"
        print(f"{grade:7s} {name:16s} {' '.join(f'{mark:>4s}' for mark in marks)}  {held:4d} {span:>9s}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 to 4 unless given")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design file's RTL")
    parser.add_argument("--netlist", help="gate netlist to run instead of the RTL")
    parser.add_argument("--netlist-options", default="", help="simulator options of the netlist run")
    parser.add_argument("--work", default="build/netcheck/reset_order")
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
            print(f"reset_order: {path}: {error}  FAIL")
            return 1

    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        sources = bench_sources(design, rtl_root, args.netlist)
        for seed in args.seeds:
            folder = os.path.join(work, os.path.splitext(os.path.basename(path))[0], f"seed_{seed}")
            jobs.append((order_run, (design, sources, seed, folder, args.timeout, options)))
    results = run_jobs(jobs, threads)

    print(f"+test=reset_order on {args.netlist or rtl_root}: lanes inverted, then the resets released in each "
          f"order, together and alone\n")
    failed = 0
    for index, (path, design, grade) in enumerate(grades):
        runs = results[index * len(args.seeds):(index + 1) * len(args.seeds)]
        show_cases(grade, runs)
        for result in runs:
            if result["notes"]:
                print(f"    {grade}, seed {result['seed']}: FAIL, {result['seconds']:.1f} s")
                for note in result["notes"][:12]:
                    print(f"        {note}")
                if result.get("log"):
                    print(f"        log {result['log']}")
        print()
        failed += sum(bool(result["notes"]) for result in runs)
    print(f"reset_order: {time.monotonic() - started:.1f} s, {sum(r['seconds'] for r in results):.1f} s in runs, "
          f"{threads} threads")
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"reset_order: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
