#!/usr/bin/env python3
# ----------------------------------------------------------------------
# catch_mutants.py    Stop and reset order tests on two RTL mutants
# ----------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
from reset_order import order_run
from stop_at_commit import DESIGNS, ROOT, bench_sources, grade_name, run_jobs, seed_list, stop_run

# name, patch, the test that must catch it
MUTANTS = [
    ("acknowledge without the writing level", "stop_ack_writing.patch", "stop_at_commit"),
    ("no push after a ring reset", "ring_release_push.patch", "reset_order"),
]
TESTS = {"stop_at_commit": stop_run, "reset_order": order_run}
SEEDS = {"stop_at_commit": list(range(1, 13)), "reset_order": [1, 2]}


def rtl_copy(design, folder, patch):
    """The design's sources under folder, with the patch applied; the
    patch's output if it does not apply"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in design["files"]:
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
                        help="run this patch, which TEST must catch, instead of the two mutants")
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "4"))
    work = os.path.abspath(args.work)
    seeds = {"stop_at_commit": args.stop_seeds, "reset_order": args.order_seeds}
    started = time.monotonic()
    designs = []
    for path in DESIGNS:
        with open(os.path.join(ROOT, path)) as handle:
            designs.append((os.path.splitext(path)[0], json.load(handle)))

    mutants = MUTANTS
    if args.mutant:
        mutants = []
        for text in args.mutant:
            patch, _, test = text.rpartition(":")
            if test not in TESTS or not os.path.isfile(patch):
                print(f"catch_mutants: --mutant {text} needs an existing patch and one of {', '.join(TESTS)}  FAIL")
                return 1
            mutants.append((os.path.basename(patch), os.path.abspath(patch), test))

    # the RTL as it is, then each mutant
    variants = [("RTL as it is", None, None)] + mutants
    jobs = []
    keys = []
    for index, (name, patch, _) in enumerate(variants):
        src = os.path.join(work, f"variant_{index}", "src")
        failure = rtl_copy(designs[0][1], src, patch)
        if failure is not None:
            print(f"{name}: {patch} does not apply to rtl/\n{failure}\ncatch_mutants: FAIL")
            return 1
        for grade, design in designs:
            sources = bench_sources(design, src, None)
            for test, function in TESTS.items():
                for seed in seeds[test]:
                    folder = os.path.join(work, f"variant_{index}", grade, test, f"seed_{seed}")
                    jobs.append((function, (design, sources, seed, folder, args.timeout)))
                    keys.append((index, grade_name(design), test))
    results = run_jobs(jobs, threads)

    # A run that failed without the bench's verdict could not run, which
    # no variant may have.
    print(f"{'variant':38s} {'grade':7s} {'test':15s} {'runs':>4s} {'failed':>6s}  {'outcome'}")
    problems = 0
    for index, (name, patch, catcher) in enumerate(variants):
        caught = {}
        for grade in sorted({key[1] for key in keys}):
            for test in TESTS:
                runs = [result for key, result in zip(keys, results) if key == (index, grade, test)]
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
                print(f"{name:38s} {grade:7s} {test:15s} {len(runs):4d} {len(failed):6d}  {outcome}")
                for result in broken[:2] + (failed[:1] if patch is None else []):
                    for note in result["notes"][:6]:
                        print(f"    seed {result['seed']}: {note}")
                problems += bool(broken) or (patch is None and bool(failed))
        if patch is not None:
            for grade in sorted({key[1] for key in keys}):
                if not caught[(grade, catcher)]:
                    print(f"{name}: survives +test={catcher} at {grade}  FAIL")
                    problems += 1

    print(f"catch_mutants: {time.monotonic() - started:.1f} s, {len(results)} runs, {threads} threads")
    print(f"catch_mutants: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
