#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_baseline.py    Release 1.3 bench cases on the 1.2 and 1.3 RTL
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time

from bench_rtl_checks import entry_of, run_all, run_name
from simulation import ROOT

# ----------------------------------------------------------------------
# Cases and expectations
# ----------------------------------------------------------------------

RESTART = re.compile(r"link reset restarts: lnk (\d+) clear of the setup window, "
                     r"(\d+) in it \((\d+) releases\)")
RESTART_FAULT = re.compile(r"FAULT  link domain running (\d+) lnk_clk edges after a release in the setup window")
KEPT_WATCH = re.compile(r"note   lanes [01]+ inverted and [01]+ plain watched for \d+ words through a buffer clear "
                        r"(with every lane inverted|with a push in flight)")
KEPT_FAULT = re.compile(r"FAULT  polarity of lanes [01]+ not kept through a buffer clear "
                        r"(with every lane inverted|with a push in flight)")
CLEAR_CASES = ["with every lane inverted", "with a push in flight"]

# The restart is counted in lnk_clk edges from a release clear of the
# synchronizer's setup window and from one inside it, to which release 1.2
# adds the edge of its release registers. Release 1.2 also differs in what
# the bench expects elsewhere (the ID version), so its runs fail, and each
# case is judged by its own lines.
EXPECTED = {
    "1.3": {"restart": 3, "late": 4, "fault": "none", "clear": "kept", "run": "pass"},
    "1.2": {"restart": 4, "late": 5, "fault": "5", "clear": "lost", "run": "FAIL"},
}

LABELS = {
    "restart": "lnk restart, clean release",
    "late":    "lnk restart, late release",
    "fault":   "restart over the limit",
    "clear":   "inversion through clears",
    "run":     "run",
}


def restart_figures(lines):
    found = [RESTART.fullmatch(line.strip()) for line in lines]
    found = [match for match in found if match]
    faults = [RESTART_FAULT.search(line) for line in lines]
    faults = sorted({int(match.group(1)) for match in faults if match})
    seen = {"restart": None, "late": None,
            "fault": ",".join(str(edges) for edges in faults) or "none"}
    if len(found) == 1 and int(found[0].group(3)) > 0:
        seen["restart"] = int(found[0].group(1))
        seen["late"] = int(found[0].group(2))
    return seen


def clear_outcome(lines):
    watched = {match.group(1) for match in (KEPT_WATCH.search(line) for line in lines) if match}
    lost = {match.group(1) for match in (KEPT_FAULT.search(line) for line in lines) if match}
    if watched != set(CLEAR_CASES):
        return "not run"
    if not lost:
        return "kept"
    return "lost" if lost == set(CLEAR_CASES) else "lost " + ", ".join(sorted(lost))


# ----------------------------------------------------------------------
# Release 1.2 from its commit
# ----------------------------------------------------------------------

def git_show(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, check=True,
                          capture_output=True, text=True).stdout


def release_sources(commit, folder):
    """The design file and RTL of commit, written under folder"""
    design = json.loads(git_show(commit, "design.json"))
    for path in design["files"]:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as copy:
            copy.write(git_show(commit, path))
    return design


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def override(expected, text):
    """RTL:NAME=VALUE, to see the script fail on a wrong expectation"""
    match = re.fullmatch(r"([\d.]+):([a-z]+)=(\S+)", text)
    if not match or match.group(1) not in expected or match.group(2) not in expected[match.group(1)]:
        raise ValueError(f"bad expectation {text!r}")
    release, name, value = match.groups()
    expected[release][name] = int(value) if name in ("restart", "late") and value.isdigit() else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--commit", required=True, help="commit of release 1.2")
    parser.add_argument("--work", default="build/netcheck/bench_baseline")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--expect", action="append", default=[], metavar="RTL:NAME=VALUE",
                        help="replace one expectation")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    expected = {release: dict(values) for release, values in EXPECTED.items()}
    started = time.monotonic()
    try:
        for text in args.expect:
            override(expected, text)
        with open(os.path.join(ROOT, args.design)) as handle:
            design = json.load(handle)
        old_root = os.path.join(work, "rtl_1.2")
        old_design = dict(design, files=release_sources(args.commit, old_root)["files"])
        entries = {"restart": entry_of(design, "resets"), "clear": entry_of(design, "lane_invert")}
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"bench_baseline: {error}  FAIL")
        return 1

    # Each release runs the two tests that hold the cases.
    designs = {"1.3": (design, ROOT), "1.2": (old_design, old_root)}
    jobs = []
    for release, (files, rtl_root) in designs.items():
        for entry in entries.values():
            jobs.append((files, rtl_root, entry, os.path.join(work, release), args.timeout, False))
    results = run_all(jobs, threads)

    rows = []
    for index, (release, _) in enumerate(designs.items()):
        for offset, (case, entry) in enumerate(entries.items()):
            result = results[2 * index + offset]
            log = os.path.join(work, release, run_name(entry), "bench.log")
            lines = []
            if os.path.isfile(log):
                with open(log, errors="replace") as text:
                    lines = text.read().splitlines()
            ran = result["bench"] in (["BENCH PASS"], ["BENCH FAIL"])
            passes = result["bench"] == ["BENCH PASS"]
            seen = restart_figures(lines) if case == "restart" else {"clear": clear_outcome(lines)}
            seen["run"] = "pass" if passes else ("FAIL" if ran else "no result")
            for name in seen:
                rows.append((release, entry.split()[0], name, expected[release][name], seen[name], log))

    print(f"{'RTL':5s} {'run':18s} {'case':27s} {'expected':>9s} {'seen':>9s}  result")
    failed = 0
    for release, test, name, wanted, seen, log in rows:
        good = seen == wanted
        failed += not good
        print(f"{release:5s} {test:18s} {LABELS[name]:27s} {str(wanted):>9s} {str(seen):>9s}  "
              f"{'pass' if good else 'FAIL'}")
        if not good:
            print(f"      log {log}")
    print(f"bench_baseline: 1.2 from commit {args.commit}, {time.monotonic() - started:.1f} s, {threads} threads")
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
