#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_cells.py    Cell counts of a gate netlist
# ----------------------------------------------------------------------

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", re.MULTILINE)


def main(path):
    text = open(path).read()
    cells = Counter(match.group(1) for match in INSTANCE.finditer(text))
    total = sum(cells.values())
    macros = sum(n for cell, n in cells.items() if cell.startswith("RM_"))
    buffers = sum(n for cell, n in cells.items() if cell.startswith("sg13g2_buf_"))
    inverters = sum(n for cell, n in cells.items() if cell.startswith("sg13g2_inv_"))
    flops = sum(n for cell, n in cells.items() if re.match(r"sg13g2_s?df", cell))
    ties = sum(n for cell, n in cells.items() if cell.startswith("sg13g2_tie"))
    rows = [
        ("cells", total - macros),
        ("cells without buffers", total - macros - buffers),
        ("buffers", buffers),
        ("inverters", inverters),
        ("flip-flops", flops),
        ("tie cells", ties),
        ("macros", macros),
    ]
    for name, value in rows:
        print(f"{name:<24}{value:>8}")


if __name__ == "__main__":
    main(sys.argv[1])
