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
    parser.add_argument("--points", help="x y of further points to cover, um, which are no sites themselves")
    parser.add_argument("--bin", type=float, default=10.0, help="grid of the candidate sites, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = np.loadtxt(args.cells, ndmin=2)
    if cells.shape[0] == 0:
        raise SystemExit("spare_sites: no cells")

    # Cells binned on a coarse grid, each occupied bin a candidate site
    # Sites come from the cells' own bins, where a spare can be legalized;
    # the further points, in gaps kept free and along paths that repairs
    # move buffers on, are only covered
    bins = np.unique(np.round(cells / args.bin).astype(np.int64), axis=0)
    sites_grid = (bins * args.bin).astype(np.float32)
    targets = cells
    if args.points:
        extra = np.loadtxt(args.points, ndmin=2)
        if extra.shape[0]:
            targets = np.vstack([cells, extra])
    points = (np.unique(np.round(targets / args.bin).astype(np.int64), axis=0) * args.bin).astype(np.float32)

    cover = np.zeros((len(sites_grid), len(points)), dtype=bool)
    for start in range(0, len(sites_grid), 1024):
        block = sites_grid[start:start + 1024]
        distance = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
        cover[start:start + 1024] = distance <= args.radius
    # A point of a gap beyond the radius of every cell has no legal site
    # in reach, and is named and left out; every cell has its own bin
    reached = cover.any(axis=0)
    for x, y in points[~reached]:
        print(f"spare_sites: point {x:.1f} {y:.1f} lies beyond {args.radius:g} um of every cell, left out")
    points = points[reached]
    cover = cover[:, reached]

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
    sites = [sites_grid[best] for best in chosen]

    with open(args.out, "w") as out:
        for x, y in sites:
            out.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare_sites: {len(sites)} sites cover {len(points)} bins of {len(cells)} cells within {args.radius:g} um")


if __name__ == "__main__":
    main()
