#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_overlap.py    Combined pix and lnk resets, seeds and grades
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stop_at_commit import DESIGNS, ROOT, bench_run, bench_sources, grade_name, run_jobs, seed_list
from stop_restart import link_period

SEEDS = [1, 2, 3, 4]
RANDOM_SEEDS = [5, 6, 7, 8]
SWEEP_SEEDS = [1, 2]
RELEASE_SEEDS = [1, 2]
CASES = 60
SWEEP_PARTS = 4
RTL_CHECKS = "+define+RTL_CHECKS"

# slvsec_tx Integration Notes, section 7.3, and the restart of section 7.1
CLEAR_LEAST = 100.0
CLEAR_SURE = 600.0
SOF_WINDOW = 90.0
RESTART_LIMIT = 4
START_LATENCY = 3

# the sweep's offsets from a line's commit, as the bench numbers them
PIX_OFFSETS = list(range(-8, 9))
LNK_OFFSETS = list(range(-4, 545))
SWEEP = [("pix", offset) for offset in PIX_OFFSETS] + [("lnk", offset) for offset in LNK_OFFSETS]

CASE = re.compile(
    r"overlap case (\d+): (state ([a-z ]+)|sweep (pix|lnk) (-?\d+)|release (running|stopped) ?(\d*)), overlap ([\d.]+(?: after [\d.]+)*) ns, "
    r"(pix|lnk) first by ([\d.]+) ns, (pix|lnk) released first by ([\d.]+) ns, waiting (\d+) and (\d+) in doubt, "
    r"(kept|cleared|unseen|partly sent), handshakes (?:-|(\d+) with (\d+) write and (\d+) read clears), "
    r"probe on edge (-?\d+) at (-?[\d.]+) ns (none|(?:sent|refused)(?:, (?:sent|refused))*), start (-|[\d.]+) ns, "
    r"counters (compared|open), faults (\d+), restart (-|-?[\d.]+) ns")
SUMMARY = re.compile(r"reset overlap: (\d+) cases, (\d+) in the band, (\d+) cleared, (\d+) kept, (\d+) unseen, "
                     r"(\d+) lines refused, counters compared in (\d+), (\d+) failed")
CLEARS = re.compile(r"reset overlap clears: (\d+) handshakes, (\d+) with both pointers cleared")
TOTALS = re.compile(r"lines checked \d+, faults (\d+)")
STATES = ["empty", "one waiting", "two waiting", "in flight", "being written", "after an overlap", "running",
          "stopped"]
BUCKETS = ["under 100 ns", "100 to 200 ns", "200 to 600 ns", "601 ns and over", "after an overlap"]

# Faults by the check that found them, each with the tag that --listed takes
KINDS = [
    ("cleared-under-100", "cleared under 100 ns", re.compile(r"cleared by resets that overlapped")),
    ("kept-from-600", "kept from 600 ns", re.compile(r"kept through resets that overlapped")),
    ("partly-sent", "waiting lines partly sent", re.compile(r"in doubt sent after resets")),
    ("handshake-under-100", "handshake under 100 ns", re.compile(r"clear handshakes after resets that overlapped")),
    ("no-clear-from-600", "no clear from 600 ns", re.compile(r"no buffer clear after resets")),
    ("pointers-apart", "pointers cleared apart", re.compile(r"cleared the write side \d+ times|read pointer \S+ and "
                                                           r"write pointer|dropped with no buffer clear|sent across "
                                                           r"a buffer clear")),
    ("late-start", "waiting packet late", re.compile(r"waiting packet started|no packet started after lnk_rst_n rose")),
    ("refused-line", "line refused where not allowed", re.compile(r"refused on edge -?\d+")),
    ("no-free-bank", "line sent with no free bank", re.compile(r"sent with no free bank|sent although refused")),
    ("counters", "line counters", re.compile(r"STATUS .* reads 0x")),
    ("lost-or-repeated", "line lost, repeated or corrupted", re.compile(r"was lost|repeated or corrupted|"
                                                                        r"arrived corrupted|never sent")),
    ("restart", "link restart", re.compile(r"link domain running \d+ lnk_clk edges")),
    ("polarity", "lane polarity", re.compile(r"polarity")),
    ("id", "ID register", re.compile(r"ID reads 0x")),
]
NAMES = {tag: name for tag, name, _ in KINDS}


def start_bound(period):
    """latest start of a waiting packet after lnk_rst_n rises in the band"""
    return 150.0 if period > 8.0 else 140.0


def restart_bound(period):
    """latest start after pix_clk restarts, when it stopped just after its
    release (slvsec_tx Interface Specification, section 7.3)"""
    return 100.0 if period > 8.0 else 90.0


def bucket(case):
    if case["state"] == "after an overlap":
        return "after an overlap"
    length = case["lengths"][0]
    if length < CLEAR_LEAST:
        return "under 100 ns"
    if length < 200.0:
        return "100 to 200 ns"
    if length < CLEAR_SURE:
        return "200 to 600 ns"
    return "601 ns and over"


def sweep_part(part, parts):
    return [point for index, point in enumerate(SWEEP) if index % parts == part]


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def parse_case(match):
    group = match.group
    handshakes = None
    if group(16) is not None:
        handshakes = tuple(int(group(n)) for n in (16, 17, 18))
    if group(3):
        state = group(3)
    elif group(4):
        state = "sweep"
    else:
        state = group(6)
    return {"number": int(group(1)), "label": group(2), "state": state,
            "sweep": (group(4), int(group(5))) if group(4) else None,
            "stop_edge": int(group(7)) if group(7) else None,
            "lengths": [float(word) for word in group(8).split(" after ")],
            "first_fall": group(9), "lead": float(group(10)),
            "first_rise": group(11), "gap": float(group(12)),
            "waiting": int(group(13)), "doubtful": int(group(14)), "outcome": group(15),
            "handshakes": handshakes, "probe_edge": int(group(19)), "probe_ns": float(group(20)),
            "after": group(21).split(", "),
            "start": None if group(22) == "-" else float(group(22)),
            "compared": group(23) == "compared", "faults": int(group(24)),
            "restart": None if group(25) == "-" else float(group(25))}


def check_case(case, period, rtl):
    """The runner's own reading of one case, besides the bench's checks, as
    (kind, text) pairs"""
    notes = []
    possible = any(length >= CLEAR_LEAST for length in case["lengths"])
    sure = any(length >= CLEAR_SURE for length in case["lengths"])
    label = f"case {case['number']} ({case['label']}, overlap {' after '.join(map(str, case['lengths']))} ns)"
    if case["outcome"] == "partly sent":
        notes.append(("partly-sent", f"{label}: waiting lines partly sent"))
    if case["outcome"] == "cleared" and not possible:
        notes.append(("cleared-under-100", f"{label}: cleared under {CLEAR_LEAST:.0f} ns"))
    if case["outcome"] == "kept" and sure:
        notes.append(("kept-from-600", f"{label}: kept from {CLEAR_SURE:.0f} ns"))
    if rtl:
        if case["handshakes"] is None:
            notes.append(("other", f"{label}: no handshake count on the RTL"))
        else:
            started, written, read = case["handshakes"]
            if written != read:
                notes.append(("pointers-apart", f"{label}: {written} write side and {read} read side clears"))
            if not possible and started:
                notes.append(("handshake-under-100", f"{label}: {started} handshakes under {CLEAR_LEAST:.0f} ns"))
            if sure and not read:
                notes.append(("no-clear-from-600", f"{label}: no clear from {CLEAR_SURE:.0f} ns"))
    if case["outcome"] == "kept":
        limit = start_bound(period) if possible else (RESTART_LIMIT + START_LATENCY) * period
        if case["start"] is None:
            notes.append(("late-start", f"{label}: kept with no packet start"))
        elif case["start"] > limit + 1e-3 and possible and case["restart"] is not None:
            late = case["start"] - case["restart"]
            if late > restart_bound(period) + 1e-3:
                notes.append(("late-start", f"{label}: waiting packet started {late:.1f} ns after pix_clk "
                                                     f"restarted, bound {restart_bound(period):.1f} ns"))
        elif case["start"] > limit + 1e-3:
            notes.append(("late-start", f"{label}: waiting packet started {case['start']} ns after "
                                                 f"lnk_rst_n rose, bound {limit:.1f} ns"))
    return notes


def kind_of(fault):
    return next((tag for tag, _, pattern in KINDS if pattern.search(fault)), "other")


def overlap_run(design, sources, test, seed, part, parts, cases, folder, timeout, options, start, listed):
    plusargs = [f"+test={test}", f"+seed={seed}"]
    if test in ("reset_overlap", "reset_overlap_release"):
        plusargs.append(f"+cases={cases}")
    else:
        plusargs += [f"+sweep_part={part}", f"+sweep_parts={parts}"]
    options = [word.replace("{seed}", str(seed)) for word in options]
    result = bench_run(design, sources, plusargs, folder, timeout, options)
    result.update(test=test, seed=seed, part=part, parts=parts, start=start, cases=[], summary=None, clears=None,
                  findings=[], misses=[], listed_cases=0)
    notes = result["notes"]
    for line in (text.strip() for text in result["lines"]):
        if line.startswith("overlap case "):
            match = CASE.fullmatch(line)
            if match:
                result["cases"].append(parse_case(match))
            else:
                notes.append(f"unparsed line: {line}")
        elif line.startswith("reset overlap:"):
            match = SUMMARY.fullmatch(line)
            if not match or result["summary"] is not None:
                notes.append(f"unparsed or repeated summary: {line}")
            else:
                result["summary"] = [int(value) for value in match.groups()]
        elif line.startswith("reset overlap clears:"):
            match = CLEARS.fullmatch(line)
            if not match:
                notes.append(f"unparsed line: {line}")
            else:
                result["clears"] = (int(match.group(1)), int(match.group(2)))
    if not result["lines"]:
        return result

    # Faults and the runner's own findings of a listed kind are misses, and
    # a bench verdict that they alone explain does not fail the run.
    period = link_period(design)
    rtl = RTL_CHECKS in sources
    findings = [(kind_of(fault), fault) for fault in result["faults"]]
    for case in result["cases"]:
        found = check_case(case, period, rtl)
        findings += found
        if any(kind in listed for kind, _ in found):
            result["listed_cases"] += 1
    result["findings"] = findings
    result["misses"] = [(kind, text) for kind, text in findings if kind in listed]
    notes += [text for kind, text in findings if kind not in listed]
    totals = [match for match in map(TOTALS.fullmatch, (line.strip() for line in result["lines"])) if match]
    shown = len(result["faults"])
    if len(totals) == 1 and int(totals[0].group(1)) != shown:
        notes.append(f"the bench counts {totals[0].group(1)} faults and shows {shown}")
    if "BENCH FAIL" in notes and shown and all(kind_of(fault) in listed for fault in result["faults"]):
        notes.remove("BENCH FAIL")
    if test in ("reset_overlap", "reset_overlap_release") and len(result["cases"]) != cases:
        notes.append(f"{len(result['cases'])} cases, {cases} asked for")
    if test == "reset_overlap_sweep":
        reached = sorted(case["sweep"] for case in result["cases"] if case["sweep"])
        expected = sorted(sweep_part(part, parts))
        if reached != expected:
            absent = [f"{kind} {offset}" for kind, offset in expected if (kind, offset) not in reached]
            notes.append(f"sweep offsets reached {len(reached)} of {len(expected)}"
                         f"{', missing ' + ', '.join(absent[:8]) if absent else ''}")
    summary = result["summary"]
    if summary is None:
        notes.append("no summary line")
    elif summary[0] != len(result["cases"]) or summary[7] != sum(bool(case["faults"]) for case in result["cases"]):
        notes.append("the bench's summary disagrees with its case lines")
    if rtl and result["clears"] is None:
        notes.append("no handshake count on the RTL")
    result["kinds"] = {}
    for tag, _ in findings:
        result["kinds"][tag] = result["kinds"].get(tag, 0) + 1
    return result


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def run_name(result):
    if result["test"] == "reset_overlap":
        return "states"
    if result["test"] == "reset_overlap_release":
        return "release"
    return f"sweep {result['part'] + 1}/{result['parts']}"


def verdict(result):
    if result["notes"]:
        return "FAIL"
    return "miss" if result.get("misses") else "pass"


def show_runs(grade, results):
    print(f"{'grade':7s} {'run':11s} {'seed':>5s} {'start':8s} {'result':6s} {'cases':>5s} {'band':>4s} "
          f"{'clear':>5s} {'kept':>4s} {'unseen':>6s} {'refused':>7s} {'counted':>7s} {'start ns':>8s} {'seconds':>7s}")
    for result in results:
        summary = result["summary"] or [0] * 8
        starts = [case["start"] for case in result["cases"] if case["start"] is not None and case["restart"] is None]
        print(f"{grade:7s} {run_name(result):11s} {result['seed']:5d} {result['start']:8s} {verdict(result):6s} "
              f"{summary[0]:5d} {summary[1]:4d} {summary[2]:5d} {summary[3]:4d} {summary[4]:6d} {summary[5]:7d} "
              f"{summary[6]:7d} {max(starts) if starts else '-':>8} {result['seconds']:7.1f}")
        for tag, count in sorted(result.get("kinds", {}).items()):
            print(f"    {count:3d} x {NAMES.get(tag, tag)}")
        for kind, text in result.get("misses", [])[:6]:
            print(f"    miss  {text}")
        for note in result["notes"][:12]:
            print(f"    {note}")
        if len(result["notes"]) > 12:
            print(f"    ... {len(result['notes']) - 12} more")
        if (result["notes"] or result.get("misses")) and result.get("log"):
            print(f"    log {result['log']}")


def show_buckets(grade, results, period):
    cases = [case for result in results for case in result["cases"]]
    rtl = any(case["handshakes"] is not None for case in cases)
    print(f"\n{grade}: cases by overlap, waiting packet bound {start_bound(period):.0f} ns in the band")
    print(f"{'overlap':17s} {'cases':>5s} {'clear':>5s} {'kept':>4s} {'unseen':>6s} {'partly':>6s} "
          f"{'hs':>4s} {'taken':>5s} {'probes':>6s} {'in 90':>5s} {'refused':>7s} {'start ns':>8s} {'over':>4s} "
          f"{'failed':>6s}")
    for name in BUCKETS:
        rows = [case for case in cases if bucket(case) == name]
        window = [case for case in rows if 0.0 <= case["probe_ns"] < SOF_WINDOW]
        starts = [case["start"] for case in rows if case["start"] is not None and case["restart"] is None]
        over = [case for case in rows if any(kind == "late-start" for kind, _ in check_case(case, period, False))]
        handshakes = sum(case["handshakes"][0] for case in rows) if rtl else "-"
        taken = sum(case["handshakes"][2] for case in rows) if rtl else "-"
        print(f"{name:17s} {len(rows):5d} {sum(c['outcome'] == 'cleared' for c in rows):5d} "
              f"{sum(c['outcome'] == 'kept' for c in rows):4d} {sum(c['outcome'] == 'unseen' for c in rows):6d} "
              f"{sum(c['outcome'] == 'partly sent' for c in rows):6d} {handshakes:>4} {taken:>5} "
              f"{sum(c['after'][0] == 'refused' for c in rows):6d} {len(window):5d} "
              f"{sum(c['after'][0] == 'refused' for c in window):7d} {max(starts) if starts else '-':>8} "
              f"{len(over):4d} {sum(bool(c['faults']) for c in rows):6d}")
    stopped = [case for case in cases if case["state"] == "stopped"]
    held = [case["start"] - case["restart"] for case in stopped
            if case["start"] is not None and case["restart"] is not None and case["start"] > case["restart"]]
    if stopped:
        print(f"pix_clk stopped after its release: {len(stopped)} cases, "
              f"{sum(case['outcome'] == 'kept' for case in stopped)} kept, "
              f"{sum(case['outcome'] == 'cleared' for case in stopped)} cleared, {len(held)} started after the "
              f"restart, latest {max(held) if held else '-':.1f} ns after it, bound {restart_bound(period):.0f} ns"
              if held else f"pix_clk stopped after its release: {len(stopped)} cases, none started after the restart")
    sweep = {case["sweep"] for case in cases if case["sweep"]}
    failed = sorted({f"{case['sweep'][0]} {case['sweep'][1]}" for case in cases if case["sweep"] and case["faults"]})
    states = {state: sum(case["state"] == state for case in cases) for state in STATES}
    print(f"states: {', '.join(f'{name} {count}' for name, count in states.items())}")
    print(f"sweep: {len(sweep)} of {len(SWEEP)} offsets reached"
          f"{', faults at ' + ', '.join(failed[:20]) if failed else ''}")


# ----------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------

def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def listed_kinds(entries, pending):
    """KIND=KEY pairs, each KIND a fault kind and KEY a row of the pending list"""
    listed = {}
    keys = pending_keys(pending)
    for entry in entries:
        kind, _, key = entry.partition("=")
        if kind not in NAMES or key not in keys:
            raise ValueError(f"--listed {entry}: the kinds are {', '.join(NAMES)}, and the key must be a row of "
                             f"{pending}")
        listed[kind] = key
    return listed


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

READ_HANDOFF = "rtl/read_handoff.sv"
WRITE_UNIT = "rtl/write_unit.sv"

# name, edits (file, old, new), kinds of which one must be found
PROBES = [
    ("read side clears without the write side",
     [(READ_HANDOFF, "assign clear      = trusted & clear_req & clear_ack_sync & clear_taken;",
       "assign clear      = trusted & clear_req & clear_ack_sync;")],
     ["pointers-apart"]),
    ("clear after 8 samples",
     [(READ_HANDOFF, "assign detect      = &overlap;", "assign detect      = &overlap[7:0];")],
     ["cleared-under-100", "handshake-under-100"]),
    ("write side reports a clear it did not make",
     [(WRITE_UNIT, "clear_taken <= rst_sampled;", "clear_taken <= 1'b1;")],
     ["pointers-apart", "lost-or-repeated"]),
    ("packet starts in the handshake",
     [(READ_HANDOFF, "assign line_ready = (rd_ptr != wr_ptr_sync) & ~clear_busy;",
       "assign line_ready = rd_ptr != wr_ptr_sync;")],
     ["lost-or-repeated", "no-free-bank", "partly-sent", "pointers-apart"]),
]


def rtl_copy(design, rtl_root, folder, edits):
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
            raise ValueError(f"{old!r} found {text.count(old)} times in {path}")
        with open(target, "w") as copy:
            copy.write(text.replace(old, new))


def self_test(grades, rtl_root, work, timeout, threads, cases, listed):
    """Each edited RTL must fail with one of its kinds, the state run and
    one sweep part together; the unedited RTL runs beside them."""
    path, design, grade, period = grades[0]
    jobs = []
    for index, (name, edits, kinds) in enumerate([("unedited", [], None)] + PROBES):
        folder = os.path.join(work, f"probe_{index}")
        rtl_copy(design, rtl_root, os.path.join(folder, "src"), edits)
        sources = [RTL_CHECKS] + bench_sources(design, os.path.join(folder, "src"), None)
        jobs.append((name, kinds, (design, sources, "reset_overlap", 1, 0, 1, cases, os.path.join(folder, "states"),
                                   timeout, [], "unknown", listed)))
        jobs.append((name, kinds, (design, sources, "reset_overlap_sweep", 1, 0, 16, cases,
                                   os.path.join(folder, "sweep"), timeout, [], "unknown", listed)))
    results = run_jobs([(overlap_run, arguments) for _, _, arguments in jobs], threads)

    print(f"reset_overlap self-test at {grade}: a state run of {cases} cases and a sixteenth of the sweep on each "
          f"copy of the RTL\n")
    good = 0
    for index in range(0, len(jobs), 2):
        name, kinds, _ = jobs[index]
        pair = results[index:index + 2]
        found = sorted({kind for result in pair for kind, _ in result.get("findings", [])})
        if kinds is None:
            ok = all(not result["notes"] for result in pair)
        else:
            ok = any(result["notes"] for result in pair) and any(kind in found for kind in kinds)
        good += ok
        print(f"{name:42s} {' / '.join(verdict(result) for result in pair):11s} "
              f"{'as expected' if ok else 'NOT as expected'}")
        print(f"    kinds found: {', '.join(NAMES.get(tag, tag) for tag in found) or 'none'}")
        if kinds:
            print(f"    expected one of: {', '.join(NAMES[tag] for tag in kinds)}")
        for result in pair:
            for note in result["notes"][:3]:
                print(f"    {note}")
    print(f"\nreset_overlap self-test: {good} passed, {len(jobs) // 2 - good} failed")
    return 0 if good == len(jobs) // 2 else 1


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design file of a grade, both grades unless given")
    parser.add_argument("--seeds", type=seed_list, default=SEEDS, help="seeds of the state runs, 1 to 4 unless given")
    parser.add_argument("--random-start", default="",
                        help="simulator options of a random start of the RTL, {seed} for the seed")
    parser.add_argument("--random-seeds", type=seed_list, default=RANDOM_SEEDS,
                        help="seeds of the state runs from the random start, 5 to 8 unless given")
    parser.add_argument("--sweep-seeds", type=seed_list, default=SWEEP_SEEDS,
                        help="seeds of the sweep, 1 and 2 unless given; each covers every offset")
    parser.add_argument("--release-seeds", type=seed_list, default=RELEASE_SEEDS,
                        help="seeds of the runs released together with pix_clk running or stopped, 1 and 2 unless "
                             "given")
    parser.add_argument("--sweep-parts", type=int, default=SWEEP_PARTS, help="runs that share one sweep")
    parser.add_argument("--sweep-only", type=int, help="run only this part of each sweep, for a short run")
    parser.add_argument("--cases", type=int, default=CASES, help="cases of a state run")
    parser.add_argument("--listed", action="append", default=[],
                        help="KIND=KEY: faults of KIND are a listed miss, KEY being its row of the pending list")
    parser.add_argument("--require-listed", action="store_true",
                        help="fail when a listed kind is not seen, as on a fixed design")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--self-test", action="store_true", help="run on edited copies of the RTL instead")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design file's RTL")
    parser.add_argument("--netlist", help="gate netlist to run instead of the RTL")
    parser.add_argument("--netlist-options", default="", help="simulator options of the netlist run, {seed} "
                                                              "for the seed")
    parser.add_argument("--work", default="build/netcheck/reset_overlap")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    rtl_root = os.path.abspath(args.rtl_root)
    if args.sweep_parts < 1 or (args.sweep_only is not None and not 0 <= args.sweep_only < args.sweep_parts):
        print("reset_overlap: --sweep-only must name one of the --sweep-parts  FAIL")
        return 1
    try:
        listed = listed_kinds(args.listed, args.pending)
    except (OSError, ValueError) as error:
        print(f"reset_overlap: {error}  FAIL")
        return 1

    grades = []
    for path in args.design or DESIGNS:
        try:
            with open(os.path.join(ROOT, path)) as handle:
                design = json.load(handle)
            grades.append((path, design, grade_name(design), link_period(design)))
        except (OSError, ValueError, KeyError) as error:
            print(f"reset_overlap: {path}: {error}  FAIL")
            return 1

    started = time.monotonic()
    if args.self_test:
        try:
            status = self_test(grades, rtl_root, work, args.timeout, threads, args.cases, listed)
        except (OSError, ValueError) as error:
            print(f"reset_overlap self-test: {error}  FAIL")
            return 1
        print(f"reset_overlap self-test: {time.monotonic() - started:.1f} s")
        return status

    # The RTL runs take the bench's checks of the RTL's own signals, and
    # their state runs go from the unknown start and, where given, from a
    # random one. A netlist starts as its options say. The parts of a sweep
    # take seeds of their own, so that their draws differ.
    if args.netlist:
        starts = [("netlist", shlex.split(args.netlist_options), args.seeds)]
    else:
        starts = [("unknown", [], args.seeds)]
        if args.random_start:
            starts.append(("random", shlex.split(args.random_start), args.random_seeds))
    parts = [args.sweep_only] if args.sweep_only is not None else list(range(args.sweep_parts))

    jobs = []
    for path, design, grade, period in grades:
        sources = bench_sources(design, rtl_root, args.netlist)
        if not args.netlist:
            sources = [RTL_CHECKS] + sources
        base = os.path.join(work, os.path.splitext(os.path.basename(path))[0])
        for start, options, seeds in starts:
            for seed in seeds:
                folder = os.path.join(base, f"states_{start}_seed_{seed}")
                jobs.append((path, (design, sources, "reset_overlap", seed, 0, 1, args.cases, folder, args.timeout,
                                    options, start, listed)))
        for seed in args.release_seeds:
            folder = os.path.join(base, f"release_seed_{seed}")
            jobs.append((path, (design, sources, "reset_overlap_release", seed, 0, 1, args.cases, folder, args.timeout,
                                starts[0][1], starts[0][0], listed)))
        for seed in args.sweep_seeds:
            for part in parts:
                folder = os.path.join(base, f"sweep_seed_{seed}_part_{part}")
                jobs.append((path, (design, sources, "reset_overlap_sweep", 100 * seed + part, part,
                                    args.sweep_parts, args.cases, folder, args.timeout, starts[0][1], starts[0][0],
                                    listed)))
    results = run_jobs([(overlap_run, arguments) for _, arguments in jobs], threads)

    print(f"combined resets on {args.netlist or rtl_root}: overlaps of 60 to 700 ns from six start states, "
          f"from each pix_clk cycle {PIX_OFFSETS[0]} to {PIX_OFFSETS[-1]} and lnk_clk edge {LNK_OFFSETS[0]} to "
          f"{LNK_OFFSETS[-1]} of a line's commit, and of 116 to 146 ns released together with pix_clk running or "
          f"stopped after its release\n")
    failed = 0
    for path, design, grade, period in grades:
        runs = [result for (owner, _), result in zip(jobs, results) if owner == path]
        show_runs(grade, runs)
        show_buckets(grade, runs, period)
        if args.sweep_only is None:
            reached = {case["sweep"] for result in runs for case in result["cases"] if case["sweep"]}
            if len(reached) != len(SWEEP):
                print(f"    {grade}: FAIL, the sweep reached {len(reached)} of {len(SWEEP)} offsets")
                failed += 1
        print()
        failed += sum(bool(result["notes"]) for result in runs)

    for kind, key in sorted(listed.items()):
        seen = [text for result in results for found, text in result["misses"] if found == kind]
        if seen:
            print(f"listed miss {key}: {NAMES[kind]} in {sum(r['listed_cases'] for r in results)} cases")
        elif args.require_listed:
            print(f"FAIL  listed miss {key}: no {NAMES[kind]} in this run, so its row is stale")
            failed += 1
        else:
            print(f"listed miss {key}: no {NAMES[kind]} in this run")
    cases = sum(len(result["cases"]) for result in results)
    misses = sum(bool(result["misses"]) and not result["notes"] for result in results)
    print(f"reset_overlap: {cases} cases in {len(results)} runs, {time.monotonic() - started:.1f} s, "
          f"{sum(r['seconds'] for r in results):.1f} s in runs, {threads} threads")
    print(f"{len(results) - sum(bool(r['notes']) for r in results)} passed, {failed} failed"
          f"{f', {misses} with listed misses alone' if misses else ''}")
    print(f"reset_overlap: {'FAIL' if failed else 'miss' if misses else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
