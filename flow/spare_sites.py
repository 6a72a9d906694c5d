#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_sites.py    Sites of the spare cell clusters
# ----------------------------------------------------------------------

import argparse

import numpy as np


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="x y of each standard cell, um, one a line")
    parser.add_argument("--radius", type=float, required=True, help="Manhattan cover radius, um")
    parser.add_argument("--bin", type=float, default=10.0, help="grid of the candidate sites, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = np.loadtxt(args.cells, ndmin=2)
    if cells.shape[0] == 0:
        raise SystemExit("spare_sites: no cells")

    # Cells binned on a coarse grid, each occupied bin a candidate site
    bins = np.unique(np.round(cells / args.bin).astype(np.int64), axis=0)
    points = (bins * args.bin).astype(np.float32)

    cover = np.zeros((len(points), len(points)), dtype=bool)
    for start in range(0, len(points), 1024):
        block = points[start:start + 1024]
        distance = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
        cover[start:start + 1024] = distance <= args.radius

    # Greedy cover: the site that covers most of what is left, first in
    # grid order on a tie, so that the result repeats exactly
    covered = np.zeros(len(points), dtype=bool)
    chosen = []
    while not covered.all():
        gain = cover[:, ~covered].sum(axis=1)
        best = int(np.argmax(gain))
        chosen.append(best)
        covered |= cover[best]

    # A site whose bins all lie within reach of others is dropped, the
    # latest chosen first
    count = cover[chosen].sum(axis=0)
    for best in reversed(list(chosen)):
        if (count[cover[best]] > 1).all():
            count -= cover[best]
            chosen.remove(best)
    sites = [points[best] for best in chosen]

    with open(args.out, "w") as out:
        for x, y in sites:
            out.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare_sites: {len(sites)} sites cover {len(points)} bins of {len(cells)} cells within {args.radius:g} um")


if __name__ == "__main__":
    main()
