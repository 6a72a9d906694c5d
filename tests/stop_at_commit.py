#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stop_at_commit.py    Line drain with a link clock stop per blanking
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

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from simulation import MODELS, ROOT, missing

PATCH = os.path.join(ROOT, "tests", "cases", "stop_at_commit.patch")
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
PLUSARGS = ["+test=workload", "+period_ns=7.1428"]
DRAIN_LIMIT = 540

DRAIN = re.compile(r"DRAIN (.+) commit (-?\d+) end (\d+) drain (-?\d+) start (\d+)")
RESULT = re.compile(r"lines checked (\d+), faults (\d+)")
ERROR = re.compile(r"^\s*(ERROR|Error|FATAL|Fatal)")


def seed_list(text):
    seeds = [int(word) for word in text.split(",") if word.strip()]
    if not seeds:
        raise argparse.ArgumentTypeError("no seeds given")
    return seeds


def patched_bench(work):
    """Copy tb/ into the work folder and apply the patch; None if it fails"""
    shutil.rmtree(os.path.join(work, "tb"), ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    shutil.copytree(os.path.join(ROOT, "tb"), os.path.join(work, "tb"))
    with open(PATCH) as patch:
        status = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", work],
                                stdin=patch, capture_output=True, text=True)
    if status.returncode != 0:
        return status.stdout + status.stderr
    return None


def bench_run(design, work, seed, timeout):
    """Run the patched workload at one seed; return its drains and notes"""
    bench = design["bench"]
    sources = MODELS + [f"+incdir+{os.path.join(work, folder)}" for folder in bench["inc"]]
    sources += [os.path.join(ROOT, path) for path in design["files"]]
    sources += [os.path.join(work, path) for path in bench["files"]]
    result = {"seed": seed, "drains": [], "lines": None, "notes": []}
    absent = missing([path for path in sources if not path.startswith("+")] + [SIMULATE])
    if absent:
        result["notes"].append(f"missing {', '.join(absent)}")
        return result

    folder = os.path.join(work, f"seed_{seed}")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")
    log = os.path.join(folder, "bench.log")
    if os.path.exists(log):
        os.remove(log)
    command = [SIMULATE, bench["top"], log, "-f", file_list] + PLUSARGS + [f"+seed={seed}"]

    # The simulator gets a session of its own, so that a time-out ends it
    # and not only the wrapper script.
    started = time.monotonic()
    process = subprocess.Popen(command, cwd=folder, env=dict(os.environ, THREADS="1"),
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        result["notes"].append(f"ran past {timeout} s, log {log}")
        return result
    result["seconds"] = time.monotonic() - started
    if not os.path.isfile(log):
        result["notes"].append(f"no log from the simulator (exit {status})")
        return result
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text.read().splitlines()]

    # Drains and result lines
    notes = result["notes"]
    for line in lines:
        if line.startswith("DRAIN"):
            match = DRAIN.fullmatch(line)
            if match:
                result["drains"].append((int(match.group(4)), match.group(1)))
            else:
                notes.append(f"unparsed drain line: {line}")
    outcome = [line for line in lines if line.startswith("BENCH ")]
    totals = [match for match in map(RESULT.fullmatch, lines) if match]
    errors = [line for line in lines if ERROR.match(line)]

    if status != 0:
        notes.append(f"simulator exit {status}")
    if outcome != ["BENCH PASS"]:
        notes.append(f"bench result {' / '.join(outcome) or 'missing'}")
    if len(totals) != 1:
        notes.append(f"{len(totals)} lines of checked lines and faults")
    else:
        result["lines"] = int(totals[0].group(1))
        if result["lines"] == 0 or len(result["drains"]) < result["lines"]:
            notes.append(f"{len(result['drains'])} drain lines for {result['lines']} lines checked")
    over = [(drain, line) for drain, line in result["drains"] if drain > DRAIN_LIMIT]
    notes += [f"drain {drain} cycles over {DRAIN_LIMIT}: {line}" for drain, line in over]
    notes += errors[:10]
    if notes:
        notes.append(f"log {log}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design-140.json",
                        help="design file that names the RTL and the bench")
    parser.add_argument("--work", default="build/netcheck/stop_at_commit")
    parser.add_argument("--seeds", type=seed_list, default=list(range(1, 12)),
                        help="comma-separated seeds, 1 to 11 unless given")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    work = os.path.abspath(args.work)
    failure = patched_bench(work)
    if failure is not None:
        print(failure.rstrip())
        print(f"stop_at_commit: {os.path.relpath(PATCH, ROOT)} does not apply to tb/  FAIL")
        return 1

    # Two runs of one thread each per pair of threads
    threads = int(os.environ.get("THREADS", "4"))
    with ThreadPoolExecutor(max_workers=max(1, min(len(args.seeds), threads // 2))) as pool:
        results = list(pool.map(lambda seed: bench_run(design, work, seed, args.timeout), args.seeds))

    print(f"{' '.join(PLUSARGS)}, drain limit {DRAIN_LIMIT} lnk_clk cycles from the commit edge\n")
    print(f"{'seed':>4s} {'result':6s} {'lines':>5s} {'drains':>6s} {'worst':>5s}  worst line")
    failed = 0
    for result in results:
        passed = not result["notes"]
        failed += not passed
        worst = max(result["drains"], default=None)
        print(f"{result['seed']:4d} {'pass' if passed else 'FAIL':6s} {result['lines'] or 0:5d} "
              f"{len(result['drains']):6d} {worst[0] if worst else '-':>5}  {worst[1] if worst else ''}")
        for note in result["notes"]:
            print(f"    {note}")
    print(f"\n{len(results) - failed} passed, {failed} failed")
    print(f"stop_at_commit: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
