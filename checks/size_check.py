#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# size_check.py    Synthesized cell count against the planned size
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# A tighter bar than the locked ceiling of 62,000: synthesis may hold 1.5
# times the first estimate of 31,000 placed cells, buffers and ties aside.
PLANNED_CELLS = 31000
RATIO = 1.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    counts = {}
    try:
        with open(args.netlist) as handle:
            for line in handle:
                match = instance.match(line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    except OSError as error:
        print(f"size: cannot read the netlist: {error}")
        print("size: 0 passed, 1 failed")
        return 1

    total = sum(counts.values())
    skipped = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|tie)", cell))
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_IHPSG13"))
    logic = total - skipped - macros
    limit = int(PLANNED_CELLS * RATIO)
    print(f"size: {total} cells, {logic} without buffers, ties and SRAMs ({macros} SRAMs), limit {limit}")
    ok = total > 0 and logic <= limit
    print(f"size: {int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
