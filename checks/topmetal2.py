#!/usr/bin/env python3
# ----------------------------------------------------------------------
# topmetal2.py    No shape on TopMetal2 in the GDS
# ----------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit's layer map
TOPMETAL1 = 126
TOPMETAL2 = 134


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/flow/final/slvsec_tx.gds")
    parser.add_argument("--top", default="slvsec_tx")
    args = parser.parse_args()

    results = []

    def result(ok, text):
        results.append(ok)
        print(("pass" if ok else "FAIL") + ": " + text)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        result(False, f"cannot read {args.gds}: {error}")
        return finish(results)

    top = layout.cell(args.top)
    result(top is not None, f"top cell {args.top} is in {args.gds}")
    if top is None:
        return finish(results)

    # Counted through the whole hierarchy, every datatype
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in (TOPMETAL1, TOPMETAL2):
            shapes = top.begin_shapes_rec(index)
            count = 0
            while not shapes.at_end():
                count += 1
                shapes.next()
            counts[info.layer] = counts.get(info.layer, 0) + count

    # TopMetal1 carries the supply straps, so an empty one means the
    # layers were not read as expected
    result(counts.get(TOPMETAL1, 0) > 0, f"TopMetal1 ({TOPMETAL1}) holds {counts.get(TOPMETAL1, 0)} shapes")
    result(counts.get(TOPMETAL2, 0) == 0, f"TopMetal2 ({TOPMETAL2}) holds {counts.get(TOPMETAL2, 0)} shapes")
    return finish(results)


def finish(results):
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
