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
# which the undamaged layout passes.
DAMAGES = [
    ("SRAM turned", r"(- \S*bank0_slice1\S* RM_IHPSG13\S* \+ FIXED \( \d+ \d+ \) )FS", r"\1N",
     "orientation FS"),
    ("lane pin moved west", r"(- lane_word\[5\] .*?\+ FIXED \( )\d+", r"\g<1>0", "pins on their sides"),
    ("chain cut", r"\( (\S+) SCD \)", r"", "from scan_in["),
    ("chain 0 short-circuited", r"(- scan_in\[0\] \( PIN scan_in\[0\] \))(.*?- scan_out\[0\] )\( PIN scan_out\[0\] \) ",
     r"\1 ( PIN scan_out[0] )\2", "scan chain length spread"),
    ("scan flop clock cut", r"\( (u_\S+\$_\w*DFF\w*) CLK \) ", r"", "clocked from clock ports"),
    ("pixel register moved east", r"(- u_write_unit\.in_data\\\[5\\\]\S* \S+ \+ PLACED \( )\d+", r"\g<1>1000000",
     "pixel input registers in the west strip"),
    ("pixel pin moved south", r"(- pix_data\[3\] .*?\+ FIXED \( \d+ )\d+", r"\g<1>160000",
     "pixel bus in bit order"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    check = Path(__file__).with_name("floorplan_check.py")

    def failures(def_file):
        command = [sys.executable, str(check), "--def", def_file, "--targets", args.targets]
        for lef in args.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]

    # A damage shows nothing where its item fails on the undamaged layout too
    _, undamaged = failures(args.def_file)

    passed = failed = 0
    for name, pattern, replacement, item in DAMAGES:
        if any(item in line for line in undamaged):
            print(f"FAIL  {name}: '{item}' fails on the undamaged layout too")
            failed += 1
            continue
        damaged, count = re.subn(pattern, replacement, text, count=1, flags=re.DOTALL)
        if count != 1:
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
