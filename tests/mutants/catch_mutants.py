#!/usr/bin/env python3
# ----------------------------------------------------------------------
# catch_mutants.py    RTL mutants against the tests written for them
# ----------------------------------------------------------------------

import argparse
import functools
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
from config_reload import catch_run as reload_catch_run
from reset_order import order_run
from reset_overlap import RTL_CHECKS, overlap_run
from snapshot_reset import snapshot_run
from status_fresh import check_run as check_fresh_run
from status_fresh import fresh_run
from stop_at_commit import DESIGNS, ROOT, SIMULATE, bench_sources, grade_name, run_jobs, seed_list, stop_run
from line_drain import drain_run, line_drain_sources
from stop_restart import link_period

# name, patch, the test that must catch it
MUTANTS = [
    ("acknowledge without the writing level", "stop_ack_writing.patch", "stop_at_commit"),
    ("no push after a ring reset", "ring_release_push.patch", "reset_order"),
    ("1K slice 1 written on the falling edge", "slice1_write_falling.patch", "write_edge"),
    ("header flags loaded on every edge", "header_flags_every_edge.patch", "moved_metadata"),
    ("code A parity from the register on a restart", "lane_restart_a.patch", "lane_lengths"),
    ("code B parity from the register on a restart", "lane_restart_b.patch", "lane_lengths"),
    ("code A parity always from the update", "lane_parity_a_update.patch", "lane_lengths"),
    ("start held through a declined clear", "declined_clear_hold.patch", "overlap_release"),
    ("snapshot acknowledge cleared by the source", "snapshot_ack_cleared.patch", "snapshot_reset"),
    ("link snapshot loop set in the ring reset", "lnk_snapshot_set_inverted.patch", "snapshot_reset"),
    ("pixel snapshot loop set in the ring reset", "pix_snapshot_set_inverted.patch", "snapshot_reset"),
    ("ring skips the flush after a reset", "push_no_flush.patch", "ring_reset_unit"),
    ("no push on the clear hold", "clear_hold_push.patch", "clear_runs_unit"),
    ("working copies' load never marked", "config_mark_never_set.patch", "config_reload"),
    ("status copy armed in the ring reset", "snapshot_armed_high.patch", "status_fresh"),
    ("status copy gate open on every edge", "snapshot_copy_every_edge.patch", "status_fresh"),
    ("lane credit without the reads in flight", "credit_in_flight_dropped.patch", "seven_lanes"),
]
SEEDS = {"stop_at_commit": list(range(1, 13)), "reset_order": [1, 2], "write_edge": [1], "moved_metadata": [1],
         "ring_reset_unit": [1], "lane_lengths": [1], "overlap_release": [1], "snapshot_reset": [1],
         "clear_runs_unit": [1], "config_reload": [1], "status_fresh": [1],
         "seven_lanes": [1]}

# ----------------------------------------------------------------------
# The 1K buffer bench
# ----------------------------------------------------------------------

BUFFER_DESIGN = "design-1k.json"
BUFFER_LIST = os.path.join(ROOT, "tests", "unit", "line_buffer_1k.f")
BUFFER_CHECKS = ("fill", "boundary", "same_offset", "ping_pong", "clear", "write_edge", "captures")
BUFFER_COUNT = re.compile(r"check (\w+)\s+(\d+)\s+compared, (\d+) faults")
BUFFER_VERDICT = re.compile(r"line_buffer_1k_tb (PASS|FAIL)\b")
ERROR = re.compile(r"^\s*(ERROR|Error|FATAL|Fatal)")


def top_sources(design, src):
    return bench_sources(design, src, None)


def checked_top_sources(design, src):
    """The top-level bench with the checks that read the RTL's names"""
    return ["+define+RTL_CHECKS"] + bench_sources(design, src, None)


def list_sources(path, src):
    """A unit bench's file list with its RTL taken from src"""
    sources = []
    with open(path) as listing:
        for line in listing:
            word = os.path.expandvars(line.strip())
            if not word or word.startswith("-"):
                continue
            sources.append(os.path.join(src, word) if word.startswith("rtl/") else os.path.join(ROOT, word))
    return sources


def buffer_sources(design, src):
    return list_sources(BUFFER_LIST, src)


def finished(process, timeout, notes, log):
    """The exit status, or None after a time-out, which ends the process group"""
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        process.wait()
        notes.append(f"ran past {timeout} s, log {log}")
        return None


def edge_run(design, sources, seed, folder, timeout):
    """The buffer bench at the design's lnk_clk period. It draws nothing at
    random, so it runs once. The run counts when every check gave a
    non-zero count and the bench gave one verdict."""
    result = {"seed": seed, "notes": [], "ran": False}
    notes = result["notes"]
    absent = [path for path in sources + [SIMULATE] if not os.path.isfile(path)]
    if absent:
        notes.append(f"missing {', '.join(absent[:3])}{' and more' if len(absent) > 3 else ''}")
        return result

    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(["-DFUNCTIONAL"] + sources) + "\n")
    log = os.path.join(folder, "bench.log")
    if os.path.exists(log):
        os.remove(log)
    command = [SIMULATE, "line_buffer_1k_tb", log, "-f", file_list, f"+lnk_period_ns={link_period(design)}"]
    process = subprocess.Popen(command, cwd=folder, env=dict(os.environ, THREADS="1"),
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    status = finished(process, timeout, notes, log)
    if status is None:
        return result
    if not os.path.isfile(log):
        notes.append(f"no log from the simulator (exit {status})")
        return result
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text.read().splitlines()]

    counts = {}
    for match in filter(None, map(BUFFER_COUNT.fullmatch, lines)):
        counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    verdicts = [match.group(1) for match in filter(None, map(BUFFER_VERDICT.search, lines))]
    for check in BUFFER_CHECKS:
        if counts.get(check, (0, 0))[0] == 0:
            notes.append(f"check {check} compared nothing or gave no count, log {log}")
    if verdicts not in (["PASS"], ["FAIL"]):
        notes.append(f"bench verdict {' / '.join(verdicts) or 'missing'}, log {log}")
    elif verdicts == ["PASS"]:
        if status != 0:
            notes.append(f"simulator exit {status} after PASS, log {log}")
        notes += [line for line in lines if ERROR.match(line)][:10]

    # It ran when the bench reached its verdict in one piece.
    result["ran"] = not notes
    faulted = [check for check in BUFFER_CHECKS if counts.get(check, (0, 0))[1]]
    for check in faulted:
        notes.append(f"check {check}: {counts[check][1]} faults in {counts[check][0]}")
    if verdicts == ["FAIL"] and not faulted:
        notes.append(f"bench FAIL with no check's faults, log {log}")
    return result


# ----------------------------------------------------------------------
# The link datapath bench
# ----------------------------------------------------------------------

DATAPATH_LIST = os.path.join(ROOT, "tests", "unit", "lnk_datapath.f")
DATAPATH_LINES = 4
MOVED = re.compile(r"moved metadata: (\d+) lines, (\d+) header faults")
DATAPATH_VERDICT = re.compile(r"lnk_datapath_tb (PASS|FAIL)\b")


def datapath_sources(design, src):
    return list_sources(DATAPATH_LIST, src)


def metadata_run(design, sources, seed, folder, timeout):
    """The datapath bench, built with the unit benches' options. Its
    random pixels come from a fixed seed, so it runs once. The run counts
    when the moved metadata case checked its lines and the bench gave one
    verdict."""
    result = {"seed": seed, "notes": [], "ran": False}
    notes = result["notes"]
    absent = [path for path in sources if not os.path.isfile(path)]
    if absent or shutil.which("verilator") is None:
        notes.append(f"missing {', '.join((absent or ['verilator'])[:3])}")
        return result

    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(["-DFUNCTIONAL"] + sources) + "\n")
    build_log = os.path.join(folder, "build.log")
    log = os.path.join(folder, "bench.log")
    for path in (build_log, log):
        if os.path.exists(path):
            os.remove(path)
    build = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-j", "1",
             "--top-module", "lnk_datapath_tb", "-Mdir", os.path.join(folder, "obj"), "-o", "lnk_datapath_tb",
             "-f", file_list]
    with open(build_log, "w") as output:
        process = subprocess.Popen(build, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        status = finished(process, timeout, notes, build_log)
    if status is None:
        return result
    if status != 0:
        notes.append(f"build failed (exit {status}), log {build_log}")
        return result

    # The error limit lets a failing bench reach its own verdict.
    binary = os.path.join(folder, "obj", "lnk_datapath_tb")
    with open(log, "w") as output:
        process = subprocess.Popen([binary, "+verilator+error+limit+1000"], cwd=folder, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        status = finished(process, timeout, notes, log)
    if status is None:
        return result
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text.read().splitlines()]

    moved = [match for match in map(MOVED.search, lines) if match]
    verdicts = [match.group(1) for match in map(DATAPATH_VERDICT.search, lines) if match]
    if len(moved) != 1 or int(moved[0].group(1)) != DATAPATH_LINES:
        notes.append(f"the moved metadata case did not check {DATAPATH_LINES} lines, log {log}")
    if verdicts not in (["PASS"], ["FAIL"]):
        notes.append(f"bench verdict {' / '.join(verdicts) or 'missing'}, log {log}")
    elif verdicts == ["PASS"] and status != 0:
        notes.append(f"bench exit {status} after PASS, log {log}")
    elif verdicts == ["FAIL"] and status == 0:
        notes.append(f"bench exit 0 after FAIL, log {log}")

    result["ran"] = not notes
    if moved and int(moved[0].group(2)):
        notes.append(f"moved metadata: {moved[0].group(2)} header faults in {moved[0].group(1)} lines")
    if verdicts == ["FAIL"] and not (moved and int(moved[0].group(2))):
        notes.append(f"bench FAIL outside the moved metadata case, log {log}")
    return result


# ----------------------------------------------------------------------
# The ring bench
# ----------------------------------------------------------------------

RING_LIST = os.path.join(ROOT, "tests", "unit", "ring_ctrl.f")
RING_RUNS = {"u9_stopped": re.compile(r"u9_stopped .*: (\d+) runs"),
             "clear_runs": re.compile(r"clear runs: (\d+) cases")}
RING_VERDICT = re.compile(r"\b(PASS|FAIL) ring_ctrl_tb\b")
RING_ERROR = re.compile(r" ERROR (.*)")
RTL_ASSERTION = re.compile(r"%Error: \S+\.sv:\d+: Assertion failed in \S+")


def ring_sources(design, src):
    return list_sources(RING_LIST, src)


def ring_run(design, sources, seed, folder, timeout, case="u9_stopped"):
    """A case of the ring bench, which stops at its first error: by default
    a ring reset that cuts a push to a stopped or slow destination. The run
    counts when the bench gave one verdict."""
    result = {"seed": seed, "notes": [], "ran": False}
    notes = result["notes"]
    absent = [path for path in sources if not os.path.isfile(path)]
    if absent or shutil.which("verilator") is None:
        notes.append(f"missing {', '.join((absent or ['verilator'])[:3])}")
        return result

    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(["-DFUNCTIONAL"] + sources) + "\n")
    build_log = os.path.join(folder, "build.log")
    log = os.path.join(folder, "bench.log")
    for path in (build_log, log):
        if os.path.exists(path):
            os.remove(path)
    build = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-j", "1",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "ring_ctrl_tb", "-Mdir", os.path.join(folder, "obj"), "-o", "ring_ctrl_tb",
             "-f", file_list]
    with open(build_log, "w") as output:
        process = subprocess.Popen(build, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        status = finished(process, timeout, notes, build_log)
    if status is None:
        return result
    if status != 0:
        notes.append(f"build failed (exit {status}), log {build_log}")
        return result

    binary = os.path.join(folder, "obj", "ring_ctrl_tb")
    with open(log, "w") as output:
        process = subprocess.Popen([binary, f"+test={case}", "+stop_on_fault"], cwd=folder, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        status = finished(process, timeout, notes, log)
    if status is None:
        return result
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text.read().splitlines()]

    verdicts = [match.group(1) for match in map(RING_VERDICT.search, lines) if match]
    errors = [match.group(1) for match in map(RING_ERROR.search, lines) if match]

    # An assertion of the RTL that stops the bench before its verdict is a
    # failing run, as in the top-level bench
    asserted = [match.group(0) for match in map(RTL_ASSERTION.search, lines) if match]
    if not verdicts and asserted and status != 0:
        verdicts = ["FAIL"]
        errors = asserted
    if verdicts not in (["PASS"], ["FAIL"]):
        notes.append(f"bench verdict {' / '.join(verdicts) or 'missing'}, log {log}")
    elif verdicts == ["PASS"] and (status != 0 or not any(map(RING_RUNS[case].search, lines))):
        notes.append(f"bench exit {status} after PASS, or no count of {case} runs, log {log}")
    elif verdicts == ["FAIL"] and status == 0:
        notes.append(f"bench exit 0 after FAIL, log {log}")

    result["ran"] = not notes
    if verdicts == ["FAIL"]:
        notes.append(errors[0] if errors else f"bench FAIL with no error line, log {log}")
    return result


# ----------------------------------------------------------------------
# The lane bench
# ----------------------------------------------------------------------

LANE_LIST = os.path.join(ROOT, "tests", "unit", "lane.f")
LANE_LENGTHS = (2, 4, 26, 64, 90, 128, 154)
LANE_VERDICT = re.compile(r"lane_tb (PASS|FAIL)\b")
LANE_ERROR = re.compile(r"Assertion failed in lane_tb\.fail: \d+: (.*)")


def lane_sources(design, src):
    return list_sources(LANE_LIST, src)


def lane_run(design, sources, seed, folder, timeout):
    """The lane bench's named payload lengths, from one build. The run
    counts when every length gave one verdict, and a length that fails
    adds its first error."""
    result = {"seed": seed, "notes": [], "ran": False}
    notes = result["notes"]
    absent = [path for path in sources if not os.path.isfile(path)]
    if absent or shutil.which("verilator") is None:
        notes.append(f"missing {', '.join((absent or ['verilator'])[:3])}")
        return result

    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(["-DFUNCTIONAL"] + sources) + "\n")
    build_log = os.path.join(folder, "build.log")
    if os.path.exists(build_log):
        os.remove(build_log)
    build = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-j", "1",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "lane_tb", "-Mdir", os.path.join(folder, "obj"), "-o", "lane_tb",
             "-f", file_list]
    with open(build_log, "w") as output:
        process = subprocess.Popen(build, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        status = finished(process, timeout, notes, build_log)
    if status is None:
        return result
    if status != 0:
        notes.append(f"build failed (exit {status}), log {build_log}")
        return result

    # The error limit lets a failing bench reach its own verdict.
    binary = os.path.join(folder, "obj", "lane_tb")
    failures = []
    for length in LANE_LENGTHS:
        log = os.path.join(folder, f"length_{length}.log")
        with open(log, "w") as output:
            process = subprocess.Popen([binary, f"+length={length}", "+verilator+error+limit+1000"], cwd=folder,
                                       stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
            status = finished(process, timeout, notes, log)
        if status is None:
            return result
        with open(log, errors="replace") as text:
            lines = [line.strip() for line in text.read().splitlines()]
        verdicts = [match.group(1) for match in map(LANE_VERDICT.search, lines) if match]
        errors = [match.group(1) for match in map(LANE_ERROR.search, lines) if match]
        if verdicts not in (["PASS"], ["FAIL"]):
            notes.append(f"length {length}: bench verdict {' / '.join(verdicts) or 'missing'}, log {log}")
        elif (verdicts == ["PASS"]) != (status == 0):
            notes.append(f"length {length}: bench exit {status} after {verdicts[0]}, log {log}")
        elif verdicts == ["FAIL"]:
            failures.append(f"length {length}: {errors[0] if errors else f'FAIL with no error line, log {log}'}")

    result["ran"] = not notes
    notes += failures
    return result


# ----------------------------------------------------------------------
# Combined resets released together
# ----------------------------------------------------------------------

RELEASE_CASES = 24


def release_run(design, sources, seed, folder, timeout):
    """The top bench's overlaps released together, with pix_clk running or
    stopped after its release, on the RTL with its checks. The run counts
    when every case and the summary were read."""
    result = overlap_run(design, [RTL_CHECKS] + sources, "reset_overlap_release", seed, 0, 1, RELEASE_CASES,
                         folder, timeout, [], "unknown", {})
    result["ran"] = (result.get("summary") is not None and len(result.get("cases", [])) == RELEASE_CASES
                     and not any(note.startswith("unparsed") for note in result["notes"]))
    return result


# ----------------------------------------------------------------------
# The snapshot reset case
# ----------------------------------------------------------------------

SNAPSHOT_DOMAINS = ("pix", "lnk")


def snapshot_catch_run(design, sources, seed, folder, timeout):
    """Source resets across a snapshot in each domain with ring_clk at
    40 ns and stopped across the reset. The run counts when both bench
    runs reached their verdict."""
    result = {"seed": seed, "notes": [], "ran": True}
    for domain in SNAPSHOT_DOMAINS:
        run = snapshot_run(design, sources, domain, 40.0, "stopped", seed, os.path.join(folder, domain), timeout)
        result["ran"] = result["ran"] and run["ran"]
        result["notes"] += [f"{domain}: {note}" for note in run["notes"]]
    return result


# ----------------------------------------------------------------------
# Status reads after a ring reset
# ----------------------------------------------------------------------

def fresh_catch_run(design, sources, seed, folder, timeout):
    """Status reads after ring resets in each domain with ring_clk at
    40 ns. The run counts when both bench runs reached their verdict."""
    result = {"seed": seed, "notes": [], "ran": True}
    for domain in SNAPSHOT_DOMAINS:
        run = fresh_run(design, sources, domain, 40.0, seed, os.path.join(folder, domain), timeout)
        check_fresh_run(run)
        result["ran"] = result["ran"] and run["ran"]
        result["notes"] += [f"{domain}: {note}" for note in run["notes"]]
    return result


# test: its runner, its sources, the designs that it runs on
TESTS = {
    "stop_at_commit": (stop_run, top_sources, DESIGNS),
    "reset_order": (order_run, top_sources, DESIGNS),
    "write_edge": (edge_run, buffer_sources, [BUFFER_DESIGN]),
    "moved_metadata": (metadata_run, datapath_sources, [DESIGNS[0]]),
    "ring_reset_unit": (ring_run, ring_sources, [DESIGNS[0]]),
    "lane_lengths": (lane_run, lane_sources, [DESIGNS[0]]),
    "overlap_release": (release_run, top_sources, DESIGNS),
    "snapshot_reset": (snapshot_catch_run, checked_top_sources, DESIGNS),
    "clear_runs_unit": (functools.partial(ring_run, case="clear_runs"), ring_sources, [DESIGNS[0]]),
    "config_reload": (reload_catch_run, checked_top_sources, DESIGNS),
    "status_fresh": (fresh_catch_run, checked_top_sources, DESIGNS),
    "seven_lanes": (drain_run, line_drain_sources, [DESIGNS[0]]),
}

# tests of a unit bench, whose clock is not the grade's
UNIT_TESTS = {"moved_metadata", "ring_reset_unit", "lane_lengths", "clear_runs_unit"}

# ----------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------

def rtl_copy(files, folder, patch):
    """The files under folder, with the patch applied; the patch's output
    if it does not apply"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, path), os.path.join(folder, path))
    if patch is None:
        return None
    with open(os.path.join(HERE, patch)) as text:
        status = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", folder], stdin=text,
                                capture_output=True, text=True)
    return None if status.returncode == 0 else (status.stdout + status.stderr).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/netcheck/catch_mutants")
    parser.add_argument("--stop-seeds", type=seed_list, default=SEEDS["stop_at_commit"])
    parser.add_argument("--order-seeds", type=seed_list, default=SEEDS["reset_order"])
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--mutant", action="append", metavar="PATCH:TEST",
                        help="run this patch, which TEST must catch, instead of the listed mutants")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    seeds = dict(SEEDS, stop_at_commit=args.stop_seeds, reset_order=args.order_seeds)
    started = time.monotonic()
    designs = {}
    for path in sorted({path for _, _, paths in TESTS.values() for path in paths}):
        with open(os.path.join(ROOT, path)) as handle:
            designs[path] = json.load(handle)
    files = sorted({name for design in designs.values() for name in design["files"]})

    mutants = MUTANTS
    if args.mutant:
        mutants = []
        for text in args.mutant:
            patch, _, test = text.rpartition(":")
            if test not in TESTS or not os.path.isfile(patch):
                print(f"catch_mutants: --mutant {text} needs an existing patch and one of {', '.join(TESTS)}  FAIL")
                return 1
            mutants.append((os.path.basename(patch), os.path.abspath(patch), test))

    # the RTL as it is against every test, then each mutant against the
    # test that must catch it
    variants = [("RTL as it is", None, None)] + mutants
    jobs = []
    keys = []
    for index, (name, patch, _) in enumerate(variants):
        src = os.path.join(work, f"variant_{index}", "src")
        failure = rtl_copy(files, src, patch)
        if failure is not None:
            print(f"{name}: {patch} does not apply to rtl/\n{failure}\ncatch_mutants: FAIL")
            return 1
        for test, (function, sources_of, paths) in TESTS.items():
            if patch is not None and test != variants[index][2]:
                continue
            for path in paths:
                design = designs[path]
                grade = os.path.splitext(path)[0]
                label = "unit" if test in UNIT_TESTS else grade_name(design) + (" 1K" if path == BUFFER_DESIGN else "")
                sources = sources_of(design, src)
                for seed in seeds[test]:
                    folder = os.path.join(work, f"variant_{index}", grade, test, f"seed_{seed}")
                    jobs.append((function, (design, sources, seed, folder, args.timeout)))
                    keys.append((index, label, test))
    results = run_jobs(jobs, threads)

    # A run that failed without the bench's verdict could not run, which
    # no variant may have.
    print(f"{'variant':38s} {'grade':10s} {'test':15s} {'runs':>4s} {'failed':>6s}  {'outcome'}")
    problems = 0
    pairs = sorted({key[1:] for key in keys}, key=lambda pair: (pair[0], list(TESTS).index(pair[1])))
    for index, (name, patch, catcher) in enumerate(variants):
        caught = {}
        for grade, test in pairs:
            runs = [result for key, result in zip(keys, results) if key == (index, grade, test)]
            if not runs:
                continue
            broken = [result for result in runs if not result["ran"]]
            failed = [result for result in runs if result["notes"]]
            caught[(grade, test)] = bool(failed) and not broken
            if broken:
                outcome = "could not run"
            elif patch is None:
                outcome = "pass" if not failed else "FAIL"
            elif test == catcher:
                outcome = "caught" if failed else "SURVIVED"
            else:
                outcome = "caught too" if failed else "not caught, not its test"
            print(f"{name:38s} {grade:10s} {test:15s} {len(runs):4d} {len(failed):6d}  {outcome}")
            for result in broken[:2] + (failed[:1] if patch is None else []):
                for note in result["notes"][:6]:
                    print(f"    seed {result['seed']}: {note}")
            if patch is not None and test == catcher and failed and not broken:
                for note in failed[0]["notes"][:2]:
                    print(f"    seed {failed[0]['seed']}: {note}")
            problems += bool(broken) or (patch is None and bool(failed))
        if patch is not None:
            for grade, test in pairs:
                if test == catcher and not caught[(grade, test)]:
                    print(f"{name}: survives {catcher} at {grade}  FAIL")
                    problems += 1

    print(f"catch_mutants: {time.monotonic() - started:.1f} s, {len(results)} runs, {threads} threads")
    print(f"catch_mutants: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
