#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_table.py    Tables of the metal change's cells and spares
# ----------------------------------------------------------------------------

import argparse
import hashlib
import io
import json
import os
import re
import sys
import textwrap
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "checks"))
sys.path.insert(0, HERE)

from defread import ParseError, read_def, read_lef  # noqa: E402
from metal_patch import region  # noqa: E402
from spare_distance import sort_cells, unescaped  # noqa: E402

SPARE_NAME = re.compile(r"spare_(.+)_([a-z0-9]+)_(\d+)")
REGIONS = ["west strip", "SRAM column", "south strip", "east region"]
REGION_TITLES = {"west strip": "West strip", "SRAM column": "SRAM column and channels",
                 "south strip": "South strip", "east region": "East region"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# Names with underscores would read as link targets in reStructuredText
def literal(text):
    words = []
    for word in text.split():
        body = word.rstrip(",;.")
        if "_" in body or "[" in body:
            word = f"``{body}``" + word[len(body):]
        words.append(word)
    return " ".join(words)


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Reconnected cells
# ----------------------------------------------------------------------------

# A cell's changes are listed once each, and a change that another of the
# cell's changes extends (a spare's own input) is left out.
def cell_rows(change, components, units, sites):
    order = []
    pins = {}
    texts = {}
    for item in change["moves"] + change["disconnects"]:
        cell = item["inst"]
        if cell not in pins:
            order.append(cell)
            pins[cell] = []
            texts[cell] = []
        freed = "to" not in item
        pins[cell].append(item["pin"] + (" freed" if freed else ""))
        if item["change"] not in texts[cell]:
            texts[cell].append(item["change"])

    rows = []
    for cell in order:
        component = components.get(cell)
        if component is None:
            raise ValueError(f"the final layout lacks {cell}")
        kept = [text for text in texts[cell] if not any(other != text and other.startswith(text)
                                                        for other in texts[cell])]
        cluster = SPARE_NAME.fullmatch(cell)
        place = region(*sites[cluster.group(1)]) if cluster else region(component.x / units, component.y / units)
        rows.append([cell, component.cell, place, ", ".join(pins[cell]),
                     "; ".join(kept)])
    return rows


# ----------------------------------------------------------------------------
# Unused spares
# ----------------------------------------------------------------------------

# A spare counts in the region of its cluster's site, not of its own place.
# The site of cluster 22 lies on the west strip's edge at x = 150 um, and
# the legalizer put its cells inside the strip.
def read_sites(path):
    sites = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"cluster\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s", line)
            if match:
                sites[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not sites:
        raise ValueError(f"no cluster sites in {path}")
    return sites


def spare_counts(found, kinds, sites):
    counts = {name: {kind: 0 for kind in kinds} for name in REGIONS}
    for spare in found["spares"]:
        counts[region(*sites[spare.cluster])][spare.kind] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--sites", required=True, help="the placement's report of spare cells")
    parser.add_argument("--release", default="2.3")
    parser.add_argument("--command", default="make metal-doc-tables")
    parser.add_argument("--rst", help="file for the tables, else the standard output")
    args = parser.parse_args()

    try:
        with open(args.patch) as handle:
            change = json.load(handle)
        with open(args.targets, "rb") as handle:
            spares = tomllib.load(handle)["spares"]
        design = read_def(args.def_file)
        found = sort_cells(design, read_lef(args.lef), spares)
        components = {unescaped(name): component for name, component in design.components.items()}
        sites = read_sites(args.sites)
        missing = sorted({spare.cluster for spare in found["spares"] + found["used"]} - set(sites))
        if missing:
            raise ValueError(f"{args.sites} lacks the sites of clusters {', '.join(missing)}")
        rows = cell_rows(change, components, design.units, sites)
    except (OSError, ParseError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"spare_table: {type(error).__name__}: {error}")

    # The layout must hold exactly the spares that the patch took
    taken = sorted(item["spare"] for item in change["spares"])
    used = sorted(unescaped(spare.name) for spare in found["used"])
    if taken != used:
        sys.exit(f"spare_table: the patch takes {', '.join(taken)} but {args.def_file} has "
                 f"{', '.join(used) or 'no spare'} in use")

    kinds = list(spares["kinds"])
    counts = spare_counts(found, kinds, sites)
    spare_cells = [row for row in rows if row[0] in taken]

    out = io.StringIO()
    out.write(f".. Generated by eco/spare_table.py with \"{args.command}\" from the final DEF\n")
    out.write(f"   (sha256 {digest(args.def_file)}) and the patch (sha256 {digest(args.patch)}).\n")
    out.write("   Do not edit by hand.\n\n")

    text = (f"The metal change of release {args.release} reconnects {len(rows)} cells, which are given in "
            f"the following table with the pins that it moves. Of these, {len(spare_cells)} are spares "
            f"taken for the change. A pin marked freed is left unloaded.")
    out.write(textwrap.fill(text, width=79) + "\n\n")
    table = [[f"``{cell}``", f"``{master}``", place, literal(pins), literal(what)]
             for cell, master, place, pins, what in rows]
    out.write(list_table(f"Cells reconnected in release {args.release}", [30, 16, 12, 12, 30],
                         ["Cell", "Type", "Region", "Pins", "Change"], table))
    out.write("\n")

    left = len(found["spares"])
    text = (f"The following table gives the spares that are left unused in each region after the "
            f"change, {left} in all. A spare is counted in the region of its cluster's site, as in "
            f"the spares by region.")
    out.write(textwrap.fill(text, width=79) + "\n\n")
    table = []
    for name in REGIONS:
        table.append([REGION_TITLES[name]] + [str(counts[name][kind]) for kind in kinds]
                     + [str(sum(counts[name].values()))])
    table.append(["All regions"] + [str(sum(counts[name][kind] for name in REGIONS)) for kind in kinds]
                 + [str(left)])
    out.write(list_table(f"Unused spares by region in release {args.release}", [24] + [8] * len(kinds) + [8],
                         ["Region"] + [f"``{kind}``" for kind in kinds] + ["All"], table))

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(out.getvalue())
        print(f"{len(rows)} reconnected cells, {len(taken)} spares used and {left} unused in {args.rst}")
    else:
        sys.stdout.write(out.getvalue())
    return 0


if __name__ == "__main__":
    sys.exit(main())
