#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_check.py    Compares the RTL's lane words with the reference model
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "..", ".."))
sys.path.insert(0, os.path.join(root, "model"))

import slvsec_ref as ref  # noqa: E402

RING_NODE_ID = 0x5EC00800
MAX_REPORTED = 8

# lane words are defined from the third lnk_clk edge after reset assertion
RESET_GRACE = 4


# ============================================================================
# Case and dump
# ============================================================================

def read_case(path):
    config = None
    lines = []
    number = 0
    with open(path) as source:
        for text in source:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "config":
                values = dict(zip(fields[1::2], fields[2::2]))
                config = ref.Config(lanes=int(values["lanes"]),
                                    raw10=values["raw10"] == "1",
                                    mirror=values["mirror"] == "1",
                                    test_pattern=values["test_pattern"] == "1",
                                    lane_enable=int(values["lane_enable"], 16),
                                    lane_invert=int(values.get("lane_invert", "0"), 16))
            elif fields[0] == "line":
                values = dict(zip(fields[1::2], map(int, fields[2::2])))
                number = 0 if values["sof"] else number + 1
                lines.append([ref.Line([], number, bool(values["sof"]), bool(values["eof"])), []])
            else:
                lines[-1][1].append(int(fields[0], 16))
    for line, beats in lines:
        line.pixels = ref.beats_to_line(beats)
    return config, [line for line, _ in lines]


def read_dump(path, lanes):
    words = [[] for _ in range(lanes)]
    status = {}
    finished = None
    reset_cycle = None
    release_cycle = 0
    with open(path) as source:
        for text in source:
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "RESET":
                reset_cycle = int(fields[1])
            elif fields[0] == "RELEASE":
                release_cycle = int(fields[1])
            elif fields[0] == "W":
                cycle = int(fields[1])
                if reset_cycle is None or cycle <= reset_cycle + RESET_GRACE:
                    continue
                for lane in range(lanes):
                    words[lane].append((cycle, int(fields[2 + lane], 16)))
            elif fields[0] == "STATUS":
                status[fields[1]] = int(fields[2], 16)
            elif fields[0] == "END":
                finished = fields[1]
    return words, status, finished, release_cycle


# ============================================================================
# Comparison
# ============================================================================

def describe(index, lengths):
    """Packet and word offset of code word index within a lane."""
    packet = 0
    while packet < len(lengths) and index >= lengths[packet]:
        index -= lengths[packet]
        packet += 1
    return "packet %d word %d" % (packet, index)


def compare(config, lines, words, status, finished, release_cycle):
    errors = []
    streams = ref.lane_streams(lines, config)
    lengths = [len(ref.packet_symbols(line, config)[0]) for line in lines]

    # The polarity copies start at random, and the ring's push after a clear
    # in the power-up reset sets them, so an idle pair in reset may come in
    # either polarity. After the release every lane is plain until the
    # CONFIG write is pushed, and an inverted lane turns once, before its
    # first packet.
    for lane in range(config.lanes):
        expected = streams[lane]
        rd = -1
        inverted = False
        index = 0
        reported = 0
        for cycle, word in words[lane]:
            if word in ref.idle_words():
                if not config.enabled(lane) or cycle <= release_cycle:
                    continue
                if word == ref.idle_word(rd, inverted):
                    pass
                elif index == 0 and config.inverted(lane) and not inverted and word == ref.idle_word(rd, True):
                    inverted = True
                else:
                    errors.append("lane %d cycle %d: idle pair with the wrong disparity or polarity" % (lane, cycle))
                    reported += 1
                if reported >= MAX_REPORTED:
                    break
                continue
            if index >= len(expected):
                errors.append("lane %d cycle %d: word %05x after the last packet" % (lane, cycle, word))
                break
            want, rd_after = expected[index]
            if word != want:
                errors.append("lane %d cycle %d, %s: got %05x, expected %05x"
                              % (lane, cycle, describe(index, lengths), word, want))
                reported += 1
                if reported >= MAX_REPORTED:
                    break
            rd = rd_after
            index += 1
        if index < len(expected) and reported < MAX_REPORTED:
            errors.append("lane %d: %d of %d code words arrived"
                          % (lane, index, len(expected)))

    lane_mask = (1 << config.lanes) - 1
    checks = [
        ("CONFIG", int(config.raw10) | int(config.mirror) << 1 | int(config.test_pattern) << 2
         | (config.lane_enable & lane_mask) << 8 | (config.lane_invert & lane_mask) << 16),
        ("PIX_STATUS", len(lines) << 16),
        ("LNK_STATUS", len(lines) | sum(line.frame_end for line in lines) << 16),
        ("MARKER_ERRORS", 0),
        ("ID", RING_NODE_ID | config.lanes),
    ]
    for name, value in checks:
        if status.get(name) != value:
            got = "none" if name not in status else "%08x" % status[name]
            errors.append("%s reads %s, expected %08x" % (name, got, value))
    if finished != "done":
        errors.append("driver ended with %s" % (finished or "no end line"))
    return errors


def flip_one_bit(words):
    """Copy of the dump with one bit changed in a payload word of lane 0."""
    code = [i for i, (_, word) in enumerate(words[0]) if word not in ref.idle_words()]
    if not code:
        return None
    target = code[len(code) // 2]
    changed = [list(lane) for lane in words]
    cycle, word = changed[0][target]
    changed[0][target] = (cycle, word ^ (1 << 13))
    return changed


# ============================================================================
# Driver build and run
# ============================================================================

def design_files(source_root):
    with open(os.path.join(source_root, "design.json")) as source:
        return [os.path.join(source_root, f) for f in json.load(source)["files"]]


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    return [os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
            os.path.join(cells, "sg13g2_udp.v"),
            os.path.join(cells, "sg13g2_stdcell.v")]


def build_driver(build_dir, source_root, lanes, threads):
    object_dir = os.path.join(build_dir, "lanes%d" % lanes)
    os.makedirs(object_dir, exist_ok=True)
    command = os.environ.get("VERILATOR", "verilator").split() + [
        "--cc", "--exe", "--build", "-j", str(threads),
        "--top-module", "slvsec_tx", "-GLANES=%d" % lanes,
        "--timescale-override", "1ns/1ps",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "-O2", "-Mdir", object_dir, "-o", "driver",
    ] + design_files(source_root) + kit_models() + [os.path.join(here, "driver.cpp")]
    log = os.path.join(object_dir, "build.log")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=object_dir)
    if result.returncode != 0:
        with open(log) as source:
            tail = source.read().splitlines()[-15:]
        raise RuntimeError("driver build failed:\n" + "\n".join(tail))
    return os.path.join(object_dir, "driver")


def run_driver(driver, case, dump, seed, time_limit):
    with open(dump, "w") as out:
        result = subprocess.run([driver, case, "+verilator+seed+%d" % seed,
                                 "+verilator+rand+reset+2"],
                                stdout=out, stderr=subprocess.PIPE, text=True,
                                timeout=time_limit)
    if result.returncode != 0:
        raise RuntimeError("driver exited with %d: %s" % (result.returncode, result.stderr.strip()))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the RTL lane words with the model.")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--build-dir", default=os.path.join(root, "build", "models", "model_check"))
    parser.add_argument("--dump", help="compare this dump instead of running the driver")
    parser.add_argument("--source-root", default=root,
                        help="tree whose design.json and RTL are built (default: this one)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=600)
    args = parser.parse_args()
    args.source_root = os.path.abspath(args.source_root)
    args.build_dir = os.path.abspath(args.build_dir)

    cases = args.cases or sorted(
        os.path.join(root, "tests", "cases", name)
        for name in os.listdir(os.path.join(root, "tests", "cases"))
        if name.startswith("model_") and name.endswith(".case"))
    if args.dump and len(cases) != 1:
        parser.error("--dump takes exactly one case")
    os.makedirs(args.build_dir, exist_ok=True)

    passed = failed = 0
    drivers = {}
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        try:
            config, lines = read_case(case)
            dump = args.dump
            if not dump:
                if config.lanes not in drivers:
                    drivers[config.lanes] = build_driver(args.build_dir, args.source_root,
                                                         config.lanes, args.threads)
                dump = os.path.join(args.build_dir, name + ".dump")
                run_driver(drivers[config.lanes], case, dump, args.seed, args.time_limit)
            words, status, finished, release_cycle = read_dump(dump, config.lanes)
            errors = compare(config, lines, words, status, finished, release_cycle)

            # the comparison must notice a single changed bit
            if not errors:
                changed = flip_one_bit(words)
                if changed is None or not compare(config, lines, changed, status, finished, release_cycle):
                    errors.append("comparison did not notice a changed bit")
        except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as problem:
            errors = [str(problem)]

        if errors:
            failed += 1
            print("FAIL  %s" % name)
            for error in errors:
                print("      " + error)
        else:
            passed += 1
            print("PASS  %s  %d lines, %d lanes" % (name, len(lines), config.lanes))

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
