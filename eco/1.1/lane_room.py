#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lane_room.py    Free sites beside each lane's word registers
# ----------------------------------------------------------------------
"""For each lane, the area of the 1.0 layout's fill cells within a margin
of its 20 lane word registers, against the area of the cells that drive
their inputs anew (an XOR each, or a gate of the copied cone), and how far
each landed from its register (x plus y)."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
import defread  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start, with fill")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's final layout")
    parser.add_argument("--patch", required=True, help="the patch's JSON file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()

    macros = defread.read_lef(args.lef)
    start = defread.read_def(args.start)
    eco = defread.read_def(args.eco)
    patch = json.load(open(args.patch))
    units = start.units

    # each lane word register's XOR, by the net that the patch rewires to it
    driver = {}
    for cell in patch["cells"]:
        for pin in ("X", "Y"):
            if pin in cell["pins"]:
                driver[cell["pins"][pin]] = cell["name"]
    xor_of = {item["inst"]: driver[item["net"]] for item in patch["rewire"]
              if "lane_word" in item["inst"] and item["net"] in driver}

    def box(component):
        macro = macros[component.cell]
        x = component.x / units
        y = component.y / units
        return x, y, x + macro.width, y + macro.height

    print("%-5s %-28s %9s %5s %6s %7s %9s" % ("lane", "word registers (um)", "free um2", "cells", "um2", "share", "farthest"))
    for lane in range(args.lanes):
        pattern = re.compile(r"^u_lnk_datapath\.g_lane\\\[%d\\\]\.u_lane\.lane_word\\\[\d+\\\]" % lane)
        words = [box(c) for name, c in start.components.items() if pattern.match(name)]
        if len(words) != 20:
            raise SystemExit("lane %d has %d word registers in %s" % (lane, len(words), args.start))
        x0 = min(b[0] for b in words) - args.margin
        y0 = min(b[1] for b in words) - args.margin
        x1 = max(b[2] for b in words) + args.margin
        y1 = max(b[3] for b in words) + args.margin

        def inside(b):
            return b[0] >= x0 and b[2] <= x1 and b[1] >= y0 and b[3] <= y1

        free = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(box, (c for c in start.components.values()
                                                                    if c.cell.startswith("sg13g2_fill"))) if inside(b))
        # the new driver of each word register's input
        lane_cells = []
        farthest = 0.0
        for register, xor in xor_of.items():
            if not pattern.match(register):
                continue
            component = eco.components.get(xor)
            if component is None:
                raise SystemExit("added cell %s is not in %s" % (xor, args.eco))
            b = box(component)
            r = box(eco.components[register])
            lane_cells.append(b)
            farthest = max(farthest, abs(b[0] - r[0]) + abs(b[1] - r[1]))
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in lane_cells)
        print("%-5d %5.0f-%-5.0f x %5.0f-%-5.0f %9.0f %5d %6.0f %6.0f%% %7.1f um" % (
            lane, x0 + args.margin, x1 - args.margin, y0 + args.margin, y1 - args.margin, free,
            len(lane_cells), area, 100.0 * area / free if free else 0.0, farthest))


if __name__ == "__main__":
    main()
