#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_selftest.py    The floorplan check against damaged layouts
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Each damage must make the floorplan check fail with the named item,
# which the undamaged layout passes. A damage applies to the first match,
# or to every match where marked. The 1K set needs a routed layout, whose
# fill the utilization damage counts.
DAMAGES = {
    "2.1": [
        ("SRAM turned", r"(- \S*bank0_slice1\S* RM_IHPSG13\S* \+ FIXED \( \d+ \d+ \) )FS", r"\1N", False,
         "orientation FS"),
        ("lane pin moved west", r"(- lane_word\[5\] .*?\+ FIXED \( )\d+", r"\g<1>0", False, "pins on their sides"),
        ("chain cut", r"\( (\S+) SCD \)", r"", False, "from scan_in["),
        ("chain 0 short-circuited",
         r"(- scan_in\[0\] \( PIN scan_in\[0\] \))(.*?- scan_out\[0\] )\( PIN scan_out\[0\] \) ",
         r"\1 ( PIN scan_out[0] )\2", False, "scan chain length spread"),
        ("scan flop clock cut", r"\( (u_\S+\$_\w*DFF\w*) CLK \) ", r"", False, "clocked from clock ports"),
        ("pixel register moved east", r"(- u_write_unit\.in_data\\\[5\\\]\S* \S+ \+ PLACED \( )\d+", r"\g<1>1000000",
         False, "pixel input registers in the west strip"),
        ("pixel pin moved south", r"(- pix_data\[3\] .*?\+ FIXED \( \d+ )\d+", r"\g<1>160000", False,
         "pixel bus in bit order"),
    ],
    "1k": [
        ("slice 2 flipped, pins up", r"(- u_buffer\.u_slice2\.u_sram RM_IHPSG13\S* \+ FIXED \( \d+ \d+ \) )N",
         r"\1FS", False, "SRAM pins face a channel"),
        ("slice 2 moved 20 um south into its channel",
         r"(- u_buffer\.u_slice2\.u_sram RM_IHPSG13\S* \+ FIXED \( \d+ )(\d+)",
         lambda m: m.group(1) + str(int(m.group(2)) - 20000), False, "channel on the pins of u_slice2"),
        ("slice 1 moved 30 um north", r"(- u_buffer\.u_slice1\.u_sram RM_IHPSG13\S* \+ FIXED \( \d+ )(\d+)",
         lambda m: m.group(1) + str(int(m.group(2)) + 30000), False, "channel between u_slice0 and u_slice1"),
        ("slice 0 capture register moved into channel 2",
         r"(- u_buffer\.capture_slice0\\\[5\\\]\S* \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( \d+ )\d+", r"\g<1>1300000",
         False, "capture registers in their slice's channel"),
        ("slice 2 capture register moved into channel 0",
         r"(- u_buffer\.capture_slice2\\\[5\\\]\S* \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( \d+ )\d+", r"\g<1>720000",
         False, "capture registers in their slice's channel"),
        ("slice 2 capture register moved east of the column",
         r"(- u_buffer\.capture_slice2\\\[9\\\]\S* \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )\d+", r"\g<1>900000",
         False, "capture registers in their slice's channel"),
        ("every inv_1 swapped for an inv_16", r"( - \S+ )sg13g2_inv_1( )", r"\1sg13g2_inv_16\2", True,
         "utilization"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--damages", choices=sorted(DAMAGES), default="2.1", help="set of damages for the layout")
    parser.add_argument("--placed", action="store_true", help="the layout is placed, before its clock trees")
    parser.add_argument("--listed", action="append", default=[], metavar="ITEM=KEY",
                        help="an item that the undamaged layout misses, listed under KEY of the pending list")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    check = Path(__file__).with_name("floorplan_check.py")

    def failures(def_file):
        command = [sys.executable, str(check), "--def", def_file, "--targets", args.targets]
        if args.placed:
            command.append("--placed")
        for lef in args.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]

    # A damage shows nothing where its item fails on the undamaged layout too
    _, undamaged = failures(args.def_file)

    # The damage of a listed item is not judged, since the undamaged layout
    # already misses it, and the check must still fail on it as listed
    listed = dict(entry.partition("=")[::2] for entry in args.listed)
    passed = failed = 0
    for name, pattern, replacement, every, item in DAMAGES[args.damages]:
        key = next((key for prefix, key in listed.items() if item.startswith(prefix)), None)
        if key:
            print(f"miss  {name}: not judged, '{item}' is listed as {key} on the undamaged layout")
            continue
        if any(item in line for line in undamaged):
            print(f"FAIL  {name}: '{item}' fails on the undamaged layout too")
            failed += 1
            continue
        damaged, count = re.subn(pattern, replacement, text, count=0 if every else 1, flags=re.DOTALL)
        if count == 0:
            print(f"FAIL  {name}: the damage did not apply")
            failed += 1
            continue
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
            handle.write(damaged)
        returncode, lines = failures(handle.name)
        Path(handle.name).unlink()
        caught = returncode != 0 and any(item in line for line in lines)
        print(f"{'pass' if caught else 'FAIL'}  {name}: {'caught' if caught else 'not caught'}")
        passed += caught
        failed += not caught
    print(f"floorplan self-test: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
