#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ring_reset_gate.py    Ring reset across a load edge, netlist with SDF
# ----------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from simulation import ROOT, design_models, missing

SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
SDF_SCRIPT = os.path.join(ROOT, "checks", "gate_sdf.tcl")
BENCH = os.path.join(ROOT, "tb", "ring_load_tb.sv")
TOP = "ring_load_tb"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
DOMAINS = {"lnk": 17, "pix": 2}
SHADOWS = {"lnk": "u_lnk_config.shadow", "pix": "u_pix_config.shadow"}

# The delays that a corner's SDF gives to the simulator: the late ones at
# the slow corner, the early ones at the fast corner
DELAY_SIDE = {"slow": "max", "fast": "min"}

# A synchronizer's first stage may go metastable by design, and its model
# would turn the whole domain unknown, so its timing checks are taken out
# of the SDF. Every other flop keeps them.
FIRST_STAGES = re.compile(r"(^|/|\\\.)u_\w*sync\\\.(stage1|release_stage\\\[0\\\]|sample_stage\\\[0\\\])")

# Largest step of the sweep. A step must also stay under the time between a
# shadow flop's setup and hold limits, which is 0.03 ns at the fast corner,
# or a bit's arrival can pass that window between two cases unseen. Steps
# are whole multiples of the cells' 10 ps precision, which the bench's
# delays take.
STEP_LIMIT = 0.1
WINDOW_SHARE = 0.8

# Where the ring reset moves no D pin, the sweep is centred on the load edge
# and spans at least the reset's arrival spread at the D pins that release
# 2.3 showed in this sweep (run 029), beside both margins.
ARRIVAL_SPREAD = {("slow", "lnk"): 0.880, ("slow", "pix"): 0.120, ("fast", "lnk"): 0.330, ("fast", "pix"): 0.040}
MARGINS = (0.6, 0.3)

CASE = re.compile(r"ring reset load case: domain (lnk|pix), offset (-?[\d.]+) ns, arrivals (-?[\d.]+) to (-?[\d.]+) ns, "
                  r"D pins moved (\d+), shadow (.+?), later (.+?), released (.+?), (\d+) faults")
SWEEP = re.compile(r"ring reset load sweep: arrival spread ([\d.]+) ns over (\d+) bits, offsets (-?[\d.]+) to (-?[\d.]+) ns")
STILL = re.compile(r"ring reset load sweep: no D pin moved, window ([\d.]+) ns, load edges (-?[\d.]+) to (-?[\d.]+) ns, "
                   r"offsets (-?[\d.]+) to (-?[\d.]+) ns")
SUMMARY = re.compile(r"ring reset load: domain (lnk|pix), (\d+) cases, (\d+) failed")
FAULT = re.compile(r"^\s*(-?[\d.]+) ns  FAULT  (.*)$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


# ----------------------------------------------------------------------
# Probes and SDF
# ----------------------------------------------------------------------

def shadow_flops(netlist, names):
    """Each destination's shadow bits: the net of Q and the flop that drives it"""
    with open(netlist) as text:
        source = text.read()
    drivers = {}
    for match in CELL.finditer(source):
        pins = dict(PIN.findall(match.group(3)))
        if "Q" in pins and "D" in pins and "CLK" in pins:
            drivers[pins["Q"].strip()] = match.group(2).strip()
    flops = {}
    for domain, width in DOMAINS.items():
        base = names[domain]
        flops[domain] = []
        for bit in range(width):
            net = f"\\{base}[{bit}]"
            if net not in drivers:
                raise ValueError(f"no flop drives {net} in {netlist}")
            flops[domain].append((net, drivers[net]))
    return flops


def longest_chain(netlist):
    """Flops on the longest scan chain, each traced back through its SCD
    pin and any buffers to the flop ahead of it"""
    with open(netlist) as text:
        source = text.read()
    drivers, flops = {}, {}
    for match in CELL.finditer(source):
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for output in ("Q", "X", "Y"):
            if output in pins:
                drivers[pins[output]] = (name, pins)
        if "SCD" in pins and "Q" in pins:
            flops[name] = pins
    ahead = {}
    for name, pins in flops.items():
        net, hops, found = pins["SCD"], 0, None
        while net in drivers and hops < 50:
            driver, driver_pins = drivers[net]
            if driver in flops:
                found = driver
                break
            if set(driver_pins) - {"A", "X", "Y"}:
                break
            net, hops = driver_pins.get("A", ""), hops + 1
        ahead[name] = found
    depth = {}
    for name in flops:
        chain, flop = [], name
        while flop is not None and flop not in depth and len(chain) <= len(flops):
            chain.append(flop)
            flop = ahead[flop]
        base = depth.get(flop, 0)
        for count, member in enumerate(reversed(chain), 1):
            depth[member] = base + count
    if not depth:
        raise ValueError(f"no scan flops in {netlist}")
    return max(depth.values()), sum(1 for flop in ahead.values() if flop is None)


def write_probes(flops, path):
    with open(path, "w") as probes:
        probes.write("// Generated by tests/ring_reset_gate.py from the netlist; not edited\n")
        for domain, bits in flops.items():
            for bit, (net, flop) in enumerate(bits):
                probes.write(f"    assign {domain}_q[{bit}]  = dut.{net} ;\n")
                probes.write(f"    assign {domain}_d[{bit}]  = dut.{flop} .D;\n")
                probes.write(f"    assign {domain}_ck[{bit}] = dut.{flop} .CLK;\n")


def write_sdf(layout, netlist, spef, corner, sdf):
    """One corner's SDF, in a session of the layout tool of its own"""
    os.makedirs(os.path.dirname(sdf), exist_ok=True)
    log = os.path.splitext(sdf)[0] + ".log"
    env = dict(os.environ, GATE_NETLIST=os.path.abspath(netlist), GATE_SPEF=os.path.abspath(spef),
               GATE_CORNER=corner, GATE_SDF=os.path.abspath(sdf))
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(layout) + [SDF_SCRIPT], cwd=ROOT, env=env, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as text:
        lines = text.read().splitlines()
    if status != 0 or not os.path.isfile(sdf) or not any(line.startswith("wrote ") for line in lines):
        raise RuntimeError(f"SDF of the {corner} corner not written (exit {status}), log {log}")
    unannotated = [line for line in lines if re.match(r"Found \d+ unannotated drivers", line)]
    dropped = drop_first_stage_checks(sdf)
    return f"{unannotated[0] if unannotated else 'no annotation report'} {dropped} first stages without checks"


def drop_first_stage_checks(sdf):
    with open(sdf) as text:
        lines = text.read().splitlines(keepends=True)
    kept, dropped, instance, skipping = [], set(), "", False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            instance = stripped[len("(INSTANCE"):].rstrip(")").strip()
        if stripped == "(TIMINGCHECK" and FIRST_STAGES.search(instance):
            skipping = True
            dropped.add(instance)
            depth = 0
        if skipping:
            depth += line.count("(") - line.count(")")
            if depth <= 0:
                skipping = False
            continue
        kept.append(line)
    with open(sdf, "w") as text:
        text.writelines(kept)
    return len(dropped)


def check_windows(sdf, flops, side):
    """The narrowest time between the setup and the hold limit of a
    shadow flop's D pin, in ns, at the delay side that the run takes"""
    wanted = {flop.lstrip("\\") for bits in flops.values() for _, flop in bits}
    setup, hold = {}, {}
    instance = ""
    with open(sdf) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
                continue
            if instance not in wanted:
                continue
            match = re.match(r"\((SETUP|HOLD) \((?:posedge|negedge) D\) \(posedge CLK\) \((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)\)",
                             stripped)
            if match:
                value = float(match.group(2) if side == "min" else match.group(4))
                table = setup if match.group(1) == "SETUP" else hold
                table[instance] = min(table.get(instance, value), value)
    if set(setup) != wanted or set(hold) != wanted:
        raise RuntimeError(f"{sdf} lacks the D pin checks of {len(wanted - (set(setup) & set(hold)))} shadow flops")
    return min(setup[name] + hold[name] for name in wanted)


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def sweep_run(sources, options, plusargs, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")
    log = os.path.join(folder, "bench.log")
    if os.path.exists(log):
        os.remove(log)
    command = [SIMULATE, TOP, log, "-f", file_list] + options + plusargs
    result = {"log": log, "notes": [], "cases": [], "faults": [], "sweep": None, "summary": None, "seconds": 0.0,
              "sdf_line": ""}
    started = time.monotonic()
    process = subprocess.Popen(command, cwd=folder, env=dict(os.environ, THREADS="1", SIMULATE_TIMED="1"),
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        result["notes"].append(f"ran past {timeout} s")
        return result
    result["seconds"] = time.monotonic() - started
    if not os.path.isfile(log):
        result["notes"].append(f"no log from the simulator (exit {status})")
        return result
    with open(log, errors="replace") as text:
        lines = text.read().splitlines()
    if status != 0:
        result["notes"].append(f"simulator exit {status}")
    for line in lines:
        if line.startswith("[sdf]"):
            result["sdf_line"] = line
        elif line.startswith("ring reset load case:"):
            match = CASE.fullmatch(line.strip())
            if not match:
                result["notes"].append(f"unparsed line: {line.strip()}")
                continue
            result["cases"].append({"offset": float(match.group(2)), "first": float(match.group(3)),
                                    "last": float(match.group(4)), "moved": int(match.group(5)),
                                    "shadow": match.group(6), "later": match.group(7), "released": match.group(8),
                                    "faults": int(match.group(9))})
        elif line.startswith("ring reset load sweep:"):
            match = SWEEP.fullmatch(line.strip())
            still = STILL.fullmatch(line.strip())
            if match:
                result["sweep"] = {"spread": float(match.group(1)), "bits": int(match.group(2)),
                                   "from": float(match.group(3)), "to": float(match.group(4)), "still": False}
            elif still:
                result["sweep"] = {"spread": float(still.group(1)), "edges": (float(still.group(2)), float(still.group(3))),
                                   "from": float(still.group(4)), "to": float(still.group(5)), "still": True}
            else:
                result["notes"].append(f"unparsed line: {line.strip()}")
        elif line.startswith("ring reset load:"):
            result["summary"] = SUMMARY.fullmatch(line.strip())
            if not result["summary"]:
                result["notes"].append(f"unparsed line: {line.strip()}")
        elif FAULT.match(line):
            result["faults"].append(line.strip())
    outcome = [line.strip() for line in lines if line.startswith("BENCH ")]
    result["outcome"] = outcome
    return result


def check_run(result, limit, margins, spread):
    """The runner's own reading: the sweep spans the arrival spread in
    steps under the limit, every case line is there and the SDF took"""
    notes = result["notes"]
    cases = result["cases"]
    sdf = result["sdf_line"]
    if not re.search(r"cells (\d+)/\1 matched", sdf) or "parse errors 0" not in sdf:
        notes.append(f"SDF not fully taken: {sdf or 'no [sdf] line'}")
    if result["sweep"] is None:
        notes.append("no sweep line")
        return
    sweep = cases[1:]
    if len(sweep) < 2:
        notes.append(f"{len(sweep)} sweep cases")
        return
    steps = [b["offset"] - a["offset"] for a, b in zip(sweep, sweep[1:])]
    if max(steps) >= limit or min(steps) <= 0.0:
        notes.append(f"steps of {min(steps):.3f} to {max(steps):.3f} ns, each under {limit:.3f} ns required")
    early, late = margins
    if result["sweep"]["still"]:
        lead, lag = result["sweep"]["edges"]
        if result["sweep"]["spread"] < spread:
            notes.append(f"window {result['sweep']['spread']:.3f} ns, under the {spread:.3f} ns required")
        if sweep[0]["offset"] > lead - spread / 2.0 - early + 0.002:
            notes.append(f"the first offset is {sweep[0]['offset']:.3f} ns, not {spread / 2.0 + early:.3f} ns "
                         f"ahead of the earliest load edge")
        if sweep[-1]["offset"] < lag + spread / 2.0 + late - 0.002:
            notes.append(f"the last offset is {sweep[-1]['offset']:.3f} ns, not {spread / 2.0 + late:.3f} ns "
                         f"after the latest load edge")
        return
    if sweep[0]["last"] > -early + 0.002:
        notes.append(f"the first case's latest arrival is {sweep[0]['last']:.3f} ns, not {-early} ns ahead of the edge")
    if sweep[-1]["first"] < late - 0.06:
        notes.append(f"the last case's earliest arrival is {sweep[-1]['first']:.3f} ns, not {late} ns after the edge")


def bad_shadow(case):
    return case["shadow"] not in ("reset", "pushed") or case["later"] != "same"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design-140.json", help="design file of the grade")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef-slow", required=True, help="sign-off's extraction at the slow corner")
    parser.add_argument("--spef-fast", required=True, help="sign-off's extraction at the fast corner")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--domains", default="lnk,pix")
    parser.add_argument("--layout", required=True, help="the layout tool's command")
    parser.add_argument("--lnk-shadow", default=SHADOWS["lnk"], help="net of the lnk_clk shadow's bits in the netlist")
    parser.add_argument("--pix-shadow", default=SHADOWS["pix"], help="net of the pix_clk shadow's bits in the netlist")
    parser.add_argument("--sdf-options", required=True,
                        help="simulator options of an SDF run, with {side}, {scope}, {sdf} and {report}")
    parser.add_argument("--netlist-options", default="", help="simulator options of a netlist run")
    parser.add_argument("--step", type=float, default=0.05, help="ns between offsets")
    parser.add_argument("--parts", type=int, default=2, help="runs that share the offsets of a corner and domain")
    parser.add_argument("--must-fail", action="store_true",
                        help="pass only if every corner shows an unknown or mixed shadow bit")
    parser.add_argument("--work", default="build/netcheck/ring_reset_gate")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.monotonic()
    work = os.path.abspath(args.work)
    threads = int(os.environ.get("THREADS", "4"))
    corners = [corner for corner in args.corners.split(",") if corner]
    domains = [domain for domain in args.domains.split(",") if domain]
    spefs = {"slow": args.spef_slow, "fast": args.spef_fast}
    problems = []
    try:
        with open(os.path.join(ROOT, args.design)) as handle:
            design = json.load(handle)
        period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "lnk_clk"][0]
        unknown = [name for name in corners if name not in CORNERS] + [name for name in domains if name not in DOMAINS]
        if unknown:
            raise ValueError(f"unknown corner or domain {', '.join(unknown)}")
        absent = missing([args.netlist] + [spefs[corner] for corner in corners])
        if absent:
            raise ValueError(f"missing {', '.join(absent)}")
        os.makedirs(work, exist_ok=True)
        flops = shadow_flops(args.netlist, {"lnk": args.lnk_shadow, "pix": args.pix_shadow})
        chain, heads = longest_chain(args.netlist)
        write_probes(flops, os.path.join(work, "ring_load_probes.svh"))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ring_reset_gate: {error}  FAIL")
        return 1

    print(f"ring reset across a shadow's load edge on {args.netlist}, grade lnk_clk {period} ns, "
          f"steps of at most {args.step} ns")
    print(f"  scan chains: {heads} heads, the longest {chain} flops")
    for domain in domains:
        print(f"  {domain} shadow flops: {', '.join(flop for _, flop in flops[domain][:3])} ...")

    # SDF, one corner a session
    sdfs, windows, steps = {}, {}, {}
    for corner in corners:
        sdf = os.path.join(work, "sdf", f"{corner}.sdf")
        try:
            note = write_sdf(args.layout, args.netlist, spefs[corner], corner, sdf)
        except RuntimeError as error:
            print(f"ring_reset_gate: {error}  FAIL")
            return 1
        sdfs[corner] = sdf
        try:
            windows[corner] = check_windows(sdf, flops, DELAY_SIDE[corner])
        except RuntimeError as error:
            print(f"ring_reset_gate: {error}  FAIL")
            return 1
        steps[corner] = min(args.step, math.floor(WINDOW_SHARE * windows[corner] * 100.0) / 100.0)
        print(f"  {corner} SDF from {spefs[corner]}: {note}")
        print(f"  {corner} shadow flops' narrowest setup to hold window {windows[corner]:.4f} ns, "
              f"steps of {steps[corner]:.3f} ns")
    print(f"  SDF written in {time.monotonic() - started:.1f} s\n")

    sources = design_models(design) + [f"+incdir+{os.path.join(ROOT, 'tb')}", f"+incdir+{work}",
                                       os.path.abspath(args.netlist), BENCH]
    jobs = []
    for corner in corners:
        for domain in domains:
            for part in range(args.parts):
                folder = os.path.join(work, corner, domain, f"part_{part}")
                report = os.path.join(folder, "timing_checks.tsv")
                timing = shlex.split(args.sdf_options.format(side=DELAY_SIDE[corner], scope=f"{TOP}.dut",
                                                             sdf=sdfs[corner], report=report))
                options = shlex.split(args.netlist_options) + timing
                plusargs = [f"+domain={domain}", f"+period_ns={period}", f"+step_ns={steps[corner]}",
                            f"+scan_shifts={chain + 16}", f"+part={part}", f"+parts={args.parts}",
                            f"+window_ns={ARRIVAL_SPREAD[(corner, domain)]:.3f}"]
                jobs.append((corner, domain, folder, options, plusargs))
    with ThreadPoolExecutor(max_workers=min(threads, len(jobs))) as pool:
        futures = [pool.submit(sweep_run, sources, options, plusargs, folder, args.timeout)
                   for _, _, folder, options, plusargs in jobs]
        parts = [future.result() for future in futures]

    # the parts of each corner and domain as one sweep, each part's first
    # case being its own measure of the delays
    runs, results = [], []
    for corner in corners:
        for domain in domains:
            share = [result for (c, d, _, _, _), result in zip(jobs, parts) if (c, d) == (corner, domain)]
            merged = {"log": ", ".join(result["log"] for result in share), "notes": [], "faults": [],
                      "sdf_line": share[0]["sdf_line"], "seconds": max(result["seconds"] for result in share),
                      "sweep": share[0]["sweep"], "summary": None, "cases": [], "measured": []}
            for result in share:
                merged["notes"] += result["notes"]
                merged["faults"] += result["faults"]
                merged["measured"] += result["cases"][:1]
                merged["cases"] += result["cases"][1:]
                if result["sweep"] != share[0]["sweep"]:
                    merged["notes"].append(f"the parts measured different sweeps: {result['sweep']}, {share[0]['sweep']}")
                if result["summary"] is None:
                    merged["notes"].append(f"no summary line in {result['log']}")
                elif int(result["summary"].group(2)) != len(result["cases"]):
                    merged["notes"].append(f"the bench's summary disagrees with its case lines in {result['log']}")
                if result["sdf_line"] != share[0]["sdf_line"]:
                    merged["notes"].append("the parts took the SDF differently")
            merged["cases"].sort(key=lambda case: case["offset"])
            merged["cases"] = merged["measured"][:1] + merged["cases"]
            merged["summary"] = True
            runs.append((corner, domain))
            results.append(merged)

    failing = {}
    for (corner, domain), result in zip(runs, results):
        check_run(result, min(STEP_LIMIT, windows[corner]), MARGINS, ARRIVAL_SPREAD[(corner, domain)])
        cases = result["cases"]
        bad = [case for case in cases if case["faults"]]
        shadow_bad = [case for case in cases if bad_shadow(case)]
        failing.setdefault(corner, 0)
        failing[corner] += len(shadow_bad)
        sweep = result["sweep"]
        verdict = "pass" if not bad and not result["notes"] else "FAIL"
        print(f"{corner} {domain}: {verdict}, {len(cases)} cases, {len(bad)} failed, {len(shadow_bad)} with an unknown "
              f"or mixed shadow, {result['seconds']:.1f} s, log {result['log']}")
        if sweep and sweep["still"]:
            print(f"    no D pin moved after the reset in the first case, window {sweep['spread']:.3f} ns around the "
                  f"load edges at {sweep['edges'][0]:.3f} to {sweep['edges'][1]:.3f} ns, offsets {sweep['from']:.3f} "
                  f"to {sweep['to']:.3f} ns, steps of {steps[corner]:.3f} ns")
        elif sweep:
            print(f"    arrival spread {sweep['spread']:.3f} ns over {sweep['bits']} bits, offsets "
                  f"{sweep['from']:.3f} to {sweep['to']:.3f} ns, steps of {steps[corner]:.3f} ns")
        still = [case for case in cases if case["moved"] == 0]
        print(f"    finding: no D pin moved after the reset in {len(still)} of {len(cases)} cases")
        for case in cases:
            if case["faults"] or bad_shadow(case):
                print(f"    offset {case['offset']:7.3f} ns, arrivals {case['first']:6.3f} to {case['last']:6.3f} ns: "
                      f"shadow {case['shadow']}, later {case['later']}, released {case['released']}, "
                      f"{case['faults']} faults")
        for fault in result["faults"][:8]:
            print(f"    {fault}")
        for note in result["notes"][:8]:
            print(f"    {note}")
        if result["notes"]:
            problems.append(f"{corner} {domain}: {result['notes'][0]}")
        elif bad and not args.must_fail:
            problems.append(f"{corner} {domain}: {len(bad)} cases failed")

    print(f"\nring_reset_gate: {time.monotonic() - started:.1f} s, {sum(r['seconds'] for r in parts):.1f} s in runs, "
          f"{threads} threads")
    if args.must_fail:
        quiet = [corner for corner in corners if not failing.get(corner)]
        problems += [f"{corner}: no unknown or mixed shadow bit" for corner in quiet]
        print(f"ring_reset_gate must fail: {'FAIL' if problems else 'pass'}, "
              + ("; ".join(problems) if problems else "an unknown or mixed shadow bit at every corner"))
        return 1 if problems else 0
    print(f"ring_reset_gate: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
