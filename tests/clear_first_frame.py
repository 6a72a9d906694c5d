#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clear_first_frame.py    First frame after a buffer clear, both grades
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ring_reset_push import clock_period
from stop_at_commit import DESIGNS, ROOT, bench_run, bench_sources, fault_kinds, grade_name, run_jobs, seed_list

DEFINE = "+define+RTL_CHECKS"
SEEDS = [1, 2]
EDGES = range(1, 51)
OUTCOMES = ("config", "reset", "refused", "other")
RING_PERIOD = 40.0

# The bad input leaves out the ring's push after a clear, so the shadows
# keep their reset values until CONFIG is written again.
MUTANT = os.path.join(ROOT, "tests", "mutants", "clear_epoch_push.patch")
MUTANT_KINDS = ("reset values past the bound", "fields other than CONFIG's")

CASE = re.compile(r"clear first frame case: edge (\d+), offset (-?[\d.]+) ns, overlap ([\d.]+) ns, "
                  r"link released (-?[\d.]+) ns after pix, (config|reset|refused|other), (\d+) lines, "
                  r"(none|\d+ settings|raw10 [01] mirror [01] pattern [01]), other fields (as CONFIG|differ|not sent), "
                  r"shadow ([01]{2}|not read), shadow apart until (-?[\d.]+) ns, (\d+) faults")
WINDOW = re.compile(r"clear shadow window: overlap ([\d.]+) ns, link released (-?[\d.]+) ns after pix, "
                    r"shadow apart until (-?[\d.]+) ns")
SUMMARY = re.compile(r"clear first frame: (\d+) cases, (\d+) config, (\d+) reset, (\d+) refused, (\d+) other, "
                     r"latest reset (-?[\d.]+) ns, latest refused (-?[\d.]+) ns, bound ([\d.]+) ns, (\d+) failed")

# Faults by the check that found them
KINDS = [
    ("reset values past the bound", re.compile(r"carried mirror and test pattern 0")),
    ("frame refused", re.compile(r"was refused")),
    ("pixel setting neither", re.compile(r"neither CONFIG's nor the reset value")),
    ("fields other than CONFIG's", re.compile(r"frame started .* (lines and|sent as|polarity)")),
    ("packet format", re.compile(r"sent as RAW|configuration allows|came on lanes")),
    ("line lost or corrupted", re.compile(r"was lost|never sent|repeated or corrupted|arrived corrupted")),
    ("polarity", re.compile(r"polarity")),
    ("CONFIG read", re.compile(r"CONFIG .*reads 0x")),
    ("ID register", re.compile(r"ID reads 0x")),
]


def edge_span(text):
    match = re.fullmatch(r"(\d+):(\d+)", text)
    if not match or not EDGES[0] <= int(match.group(1)) <= int(match.group(2)) <= EDGES[-1]:
        raise argparse.ArgumentTypeError(f"edges are FIRST:LAST within {EDGES[0]}:{EDGES[-1]}")
    return range(int(match.group(1)), int(match.group(2)) + 1)


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def clear_run(design, sources, seed, edges, repeats, windows, rtl, folder, timeout, options=()):
    plusargs = ["+test=clear_first_frame", f"+seed={seed}", f"+edges={edges[0]}:{edges[-1]}",
                f"+repeats={repeats}", f"+windows={windows}"]
    result = bench_run(design, sources, plusargs, folder, timeout, options)
    result.update(seed=seed, cases=[], windows=[], summary=None)
    for line in (text.strip() for text in result["lines"]):
        if line.startswith("clear shadow window:"):
            match = WINDOW.fullmatch(line)
            if match:
                result["windows"].append(float(match.group(3)))
            else:
                result["notes"].append(f"unparsed line: {line}")
        elif line.startswith("clear first frame case:"):
            match = CASE.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
                continue
            result["cases"].append({"edge": int(match.group(1)), "offset": float(match.group(2)),
                                    "overlap": float(match.group(3)), "gap": float(match.group(4)),
                                    "outcome": match.group(5), "lines": int(match.group(6)),
                                    "setting": match.group(7), "fields": match.group(8),
                                    "shadow": match.group(9), "apart": float(match.group(10)),
                                    "faults": int(match.group(11))})
        elif line.startswith("clear first frame:"):
            match = SUMMARY.fullmatch(line)
            if not match:
                result["notes"].append(f"unparsed line: {line}")
            elif result["summary"] is not None:
                result["notes"].append("two summary lines")
            else:
                result["summary"] = match
    if not result["lines"]:
        return result
    check_run(design, result, edges, repeats, rtl)
    if len(result["windows"]) != windows:
        result["notes"].append(f"{len(result['windows'])} shadow windows timed, {windows} asked for")
    result["kinds"] = fault_kinds(result["faults"], KINDS)
    return result


def check_run(design, result, edges, repeats, rtl):
    """The runner's own reading of the cases, besides the bench's verdict"""
    notes = result["notes"]
    cases = result["cases"]
    period = clock_period(design, "pix_clk")

    for case in cases:
        name = f"edge {case['edge']} at {case['offset']:.1f} ns"
        if not (case["edge"] - 1) * period - 0.005 < case["offset"] <= case["edge"] * period + 0.005:
            notes.append(f"{name}: the offset lies outside the edge's pix_clk period")
        if not 600.0 <= case["overlap"]:
            notes.append(f"{name}: overlap of {case['overlap']:.1f} ns, too short for a sure clear")
        if case["outcome"] == "other" or case["fields"] == "differ" or case["faults"]:
            notes.append(f"{name}: {case['outcome']}, {case['setting']}, other fields {case['fields']}, "
                         f"{case['faults']} faults")
        if (case["outcome"] == "refused") != (case["fields"] == "not sent"):
            notes.append(f"{name}: {case['outcome']} with other fields {case['fields']}")
        if case["outcome"] == "refused" and case["lines"]:
            notes.append(f"{name}: refused with {case['lines']} lines sent")
        if case["outcome"] in ("config", "reset") and case["lines"] != 2:
            notes.append(f"{name}: {case['lines']} lines of the frame's 2 sent")

        # on the RTL the frame start's load must have taken the shadow that
        # the packets show
        if not rtl:
            if case["shadow"] != "not read":
                notes.append(f"{name}: shadow {case['shadow']} read on a netlist")
        elif case["outcome"] == "config" and case["shadow"] != "11":
            notes.append(f"{name}: CONFIG's setting sent, shadow {case['shadow']} at the load")
        elif case["outcome"] == "reset" and case["shadow"] != "00":
            notes.append(f"{name}: reset values sent, shadow {case['shadow']} at the load")
        elif case["outcome"] == "refused" and case["shadow"] != "not read":
            notes.append(f"{name}: refused, yet the shadow was loaded ({case['shadow']})")
        if rtl and case["outcome"] == "reset" and case["offset"] + period > case["apart"] + 0.005:
            notes.append(f"{name}: reset values sent, the shadow followed CONFIG from {case['apart']:.1f} ns")
        if not rtl and case["apart"] >= 0.0:
            notes.append(f"{name}: shadow timed on a netlist")

    # every edge of the sweep, repeats times
    seen = sorted(case["edge"] for case in cases)
    expected = sorted(list(edges) * repeats)
    if seen != expected:
        missing = sorted(set(edges) - set(seen))
        notes.append(f"{len(seen)} case lines, {len(expected)} expected"
                     + (f", no case at edges {missing[:10]}" if missing else ""))

    summary = result["summary"]
    if summary is None:
        notes.append("no summary line")
        return
    counts = [int(summary.group(index)) for index in range(2, 6)]
    if (int(summary.group(1)) != len(cases) or
            counts != [sum(case["outcome"] == outcome for case in cases) for outcome in OUTCOMES] or
            int(summary.group(9)) != sum(bool(case["faults"]) for case in cases)):
        notes.append("the bench's summary disagrees with its case lines")
    result["bound"] = float(summary.group(8))


# ----------------------------------------------------------------------
# Bound and tables
# ----------------------------------------------------------------------

def grade_bound(design, grade, results, rtl):
    """The latest frame start with the reset values, and on the RTL the
    latest that the shadow allowed, against the bench's stated bound; notes
    of what does not hold"""
    cases = [case for result in results for case in result["cases"]]
    stated = {result.get("bound") for result in results if result.get("bound") is not None}
    resets = [case["offset"] for case in cases if case["outcome"] == "reset"]
    refused = [case["offset"] for case in cases if case["outcome"] == "refused"]
    measured = max(resets, default=None)
    notes = []
    if len(stated) != 1:
        notes.append(f"{grade}: the runs state bounds {sorted(stated)}")
        return measured, None, notes
    bound = stated.pop()
    pix = clock_period(design, "pix_clk")
    ring = clock_period(design, "ring_clk")
    if abs(ring - RING_PERIOD) > 1e-6:
        notes.append(f"{grade}: ring_clk period {ring} ns, the bench's margin is {RING_PERIOD} ns")
    if measured is None:
        notes.append(f"{grade}: no frame carried the reset values, so the bound was not measured")
    elif measured > bound:
        notes.append(f"{grade}: a frame at {measured:.1f} ns carried the reset values, past the stated {bound:.0f} ns")
    after = [case for case in cases if case["offset"] > bound + RING_PERIOD]
    if not after:
        notes.append(f"{grade}: no frame start past the bound and margin, {bound + RING_PERIOD:.0f} ns")

    # A frame start takes the shadow one pix_clk edge later, so the last
    # edge at which the shadow still differed, less a period, bounds every
    # frame start that can take the reset values.
    apart = max([case["apart"] for case in cases] + [value for result in results for value in result["windows"]],
                default=-1.0)
    if rtl and apart < 0.0:
        notes.append(f"{grade}: the shadow never differed from CONFIG after a release")
    elif rtl and apart - pix > bound:
        notes.append(f"{grade}: the shadow differed from CONFIG until {apart:.1f} ns, so a frame start at "
                     f"{apart - pix:.1f} ns could take the reset values, past the stated {bound:.0f} ns")

    text = "none" if measured is None else (f"{measured:.1f} ns, {measured / ring:.2f} ring_clk and "
                                            f"{measured / pix:.2f} pix_clk periods")
    print(f"{grade}: latest frame start with mirror and test pattern 0: {text}")
    if rtl:
        latest = apart - pix
        releases = len(cases) + sum(len(result["windows"]) for result in results)
        print(f"{grade}: over {releases} releases the pixel shadow differed from CONFIG until {apart:.1f} ns "
              f"after pix_rst_n rose, so a "
              f"frame start up to {latest:.1f} ns ({latest / ring:.2f} ring_clk, {latest / pix:.2f} pix_clk "
              f"periods) could take the reset values")
    print(f"{grade}: stated bound {bound:.0f} ns ({bound / ring:.2f} ring_clk, {bound / pix:.1f} pix_clk periods), "
          f"every field checked from {bound + RING_PERIOD:.0f} ns")
    print(f"{grade}: {len(resets)} of {len(cases)} frames carried the reset values, {len(refused)} refused "
          f"(latest {max(refused, default=0.0):.1f} ns), {len(after)} started past {bound + RING_PERIOD:.0f} ns")
    return measured, bound, notes


def show_runs(grade, results):
    print(f"{'grade':7s} {'seed':>4s} {'result':6s} {'cases':>5s} " + " ".join(f"{name:>7s}" for name in OUTCOMES)
          + f" {'latest reset':>12s} {'seconds':>7s}")
    for result in results:
        cases = result["cases"]
        latest = max((case["offset"] for case in cases if case["outcome"] == "reset"), default=None)
        print(f"{grade:7s} {result['seed']:4d} {'pass' if not result['notes'] else 'FAIL':6s} {len(cases):5d} "
              + " ".join(f"{sum(case['outcome'] == name for case in cases):7d}" for name in OUTCOMES)
              + f" {'-' if latest is None else f'{latest:.1f} ns':>12s} {result['seconds']:7.1f}")
        for kind, count in sorted(result.get("kinds", {}).items()):
            print(f"    {count:3d} x {kind}")
        for note in result["notes"][:12]:
            print(f"    {note}")
        if result["notes"] and result.get("log"):
            print(f"    log {result['log']}")


def show_edges(grade, results, edges):
    """Outcomes by edge up to two edges past the last that was not CONFIG's"""
    cases = [case for result in results for case in result["cases"]]
    odd = [case["edge"] for case in cases if case["outcome"] != "config"]
    last = min(max(odd, default=edges[0]) + 2, edges[-1])
    print(f"\n{grade}: frames by the pix_clk edge after pix_rst_n rises that sampled the frame start")
    print(f"{'edge':>4s} {'offsets ns':>13s} " + " ".join(f"{name:>7s}" for name in OUTCOMES))
    for edge in edges:
        if edge > last:
            break
        here = [case for case in cases if case["edge"] == edge]
        span = (f"{min(case['offset'] for case in here):5.1f} to {max(case['offset'] for case in here):5.1f}"
                if here else "-")
        print(f"{edge:4d} {span:>13s} " + " ".join(f"{sum(case['outcome'] == name for case in here):7d}"
                                                   for name in OUTCOMES))
    rest = [case for case in cases if case["edge"] > last]
    if rest:
        config = sum(case["outcome"] == "config" for case in rest)
        print(f"edges {last + 1} to {edges[-1]}: {config} of {len(rest)} frames with CONFIG's setting")


def write_cases(path, grades, results_by_grade):
    with open(path, "w") as listing:
        listing.write("grade seed edge offset_ns overlap_ns link_gap_ns outcome lines setting fields shadow apart_ns "
                      "faults\n")
        for (_, _, grade), results in zip(grades, results_by_grade):
            for result in results:
                for case in result["cases"]:
                    listing.write(f"{grade.replace(' ', '')} {result['seed']} {case['edge']} {case['offset']:.1f} "
                                  f"{case['overlap']:.1f} {case['gap']:.1f} {case['outcome']} {case['lines']} "
                                  f"{case['setting'].replace(' ', '_')} {case['fields'].replace(' ', '_')} "
                                  f"{case['shadow'].replace(' ', '_')} "
                                  f"{case['apart']:.1f} {case['faults']}\n")


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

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
    """Every run on the mutant must reach the bench's failing verdict, also
    one that stopped at its fault limit, with reset values past the bound
    and packets in the wrong format among its faults"""
    kinds = {}
    for result in results:
        for kind, count in result.get("kinds", {}).items():
            kinds[kind] = kinds.get(kind, 0) + count
    broken = ("simulator exit", "ran past", "missing", "no log", "unparsed", "the bench ran at")
    problems = [f"seed {result['seed']}: {' / '.join(result['outcome']) or 'no verdict'}, "
                f"{'; '.join(result['notes'][:3])}"
                for result in results
                if result["outcome"] != ["BENCH FAIL"] or any(note.startswith(broken) for note in result["notes"])]
    problems += [f"no fault of the kind {kind}" for kind in MUTANT_KINDS if not kinds.get(kind)]
    print(f"self-test on {os.path.basename(MUTANT)}: "
          + ", ".join(f"{count} x {kind}" for kind, count in sorted(kinds.items())))
    for problem in problems:
        print(f"    {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="comma-separated seeds, 1 and 2 unless given")
    parser.add_argument("--edges", type=edge_span, default=EDGES,
                        help=f"FIRST:LAST pix_clk edges of the frame start, {EDGES[0]}:{EDGES[-1]} unless given")
    parser.add_argument("--repeats", type=int, default=2, help="cases at each edge in a run, 2 unless given")
    parser.add_argument("--windows", type=int, default=0,
                        help="releases with no frame in a run, which time the shadow alone on the RTL")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design file's RTL")
    parser.add_argument("--netlist", help="gate netlist to run instead of the RTL")
    parser.add_argument("--netlist-options", default="", help="simulator options of the netlist run")
    parser.add_argument("--work", default="build/netcheck/clear_first_frame")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--listed", metavar="ROW",
                        help="a row of signoff/pending that lists the stated bound's miss: the bound's notes "
                             "count as that listed miss, not as failures")
    parser.add_argument("--require-listed", action="store_true",
                        help="fail unless the listed miss is seen, so that a fixed miss leaves its row")
    parser.add_argument("--self-test", action="store_true",
                        help="run on the RTL without the ring's push after a clear, which must fail")
    args = parser.parse_args()
    if args.self_test and args.netlist:
        print("clear_first_frame: --self-test runs on the RTL alone  FAIL")
        return 1
    if args.repeats < 1 or args.windows < 0:
        parser.error("--repeats is at least 1 and --windows at least 0")
    if args.windows and args.netlist:
        parser.error("--windows times the shadow by name, on the RTL alone")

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
            clock_period(design, "pix_clk")
            clock_period(design, "ring_clk")
        except (OSError, ValueError, KeyError) as error:
            print(f"clear_first_frame: {path}: {error}  FAIL")
            return 1

    started = time.monotonic()
    jobs = []
    for path, design, grade in grades:
        root = rtl_root
        if args.self_test:
            root = os.path.join(work, "mutant", os.path.splitext(os.path.basename(path))[0])
            failure = mutant_tree(design, rtl_root, root)
            if failure is not None:
                print(f"clear_first_frame: {MUTANT} does not apply\n{failure}\nclear_first_frame: FAIL")
                return 1
        sources = bench_sources(design, root, args.netlist)
        if not args.netlist:
            sources = [DEFINE] + sources
        for seed in args.seeds:
            folder = os.path.join(work, os.path.splitext(os.path.basename(path))[0], f"seed_{seed}")
            jobs.append((clear_run, (design, sources, seed, args.edges, args.repeats, args.windows,
                                     not args.netlist, folder, args.timeout, options)))
    results = run_jobs(jobs, threads)

    if args.self_test:
        problems = self_test_verdict(results)
        print(f"clear_first_frame self-test: {time.monotonic() - started:.1f} s, {len(results)} runs")
        print(f"clear_first_frame self-test: {'FAIL' if problems else 'pass'}, the check "
              f"{'did not fail as it must' if problems else 'fails on the RTL without the push after a clear'}")
        return 1 if problems else 0

    print(f"first frame after a buffer clear on {args.netlist or rtl_root}, frame starts on pix_clk edges "
          f"{args.edges[0]} to {args.edges[-1]} after pix_rst_n rises, {args.repeats} a run"
          + (f", and {args.windows} releases a run with no frame" if args.windows else "") + "\n")
    # A listed miss of the stated bound stands in signoff/pending
    if args.listed:
        pending = os.path.join(ROOT, "signoff", "pending")
        rows = []
        if os.path.isfile(pending):
            with open(pending) as text:
                rows = [line.split()[0] for line in text if line.strip()]
        if args.listed not in rows:
            print(f"clear_first_frame: {args.listed} is no row of signoff/pending  FAIL")
            return 1

    # one item for each run and one for each grade's bound
    passed = failed = 0
    listed_seen = 0
    results_by_grade = []
    for index, (path, design, grade) in enumerate(grades):
        runs = results[index * len(args.seeds):(index + 1) * len(args.seeds)]
        results_by_grade.append(runs)
        show_runs(grade, runs)
        show_edges(grade, runs, args.edges)
        print()
        _, _, notes = grade_bound(design, grade, runs, not args.netlist)
        if args.listed:
            listed = [note for note in notes if "past the stated" in note]
            notes = [note for note in notes if note not in listed]
            listed_seen += len(listed)
            for note in listed:
                print(f"    listed miss {args.listed}: {note}")
        for note in notes:
            print(f"    {note}")
        print()
        failed += sum(bool(result["notes"]) for result in runs) + bool(notes)
        passed += sum(not result["notes"] for result in runs) + (not notes)
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "cases.txt")
    write_cases(listing, grades, results_by_grade)
    cases = sum(len(result["cases"]) for result in results)
    failed_cases = sum(bool(case["faults"]) for result in results for case in result["cases"])
    print(f"clear_first_frame: {cases} cases, {failed_cases} failed, every case in {listing}")
    print(f"clear_first_frame: {time.monotonic() - started:.1f} s, {sum(r['seconds'] for r in results):.1f} s "
          f"in runs, {threads} threads")
    if args.listed and args.require_listed and not listed_seen:
        print(f"clear_first_frame: the listed miss {args.listed} was not seen, so its row is stale")
        failed += 1
    print(f"{passed} passed, {failed} failed" + (f", {listed_seen} notes of the listed miss {args.listed}"
                                                 if args.listed else ""))
    print(f"clear_first_frame: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
