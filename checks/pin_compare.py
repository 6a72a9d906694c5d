#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_compare.py    Layout pins, outline and keep-out against release 1.0
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import io
import re
import shlex
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

from defread import ParseError

COLUMNS = ["pin", "net", "direction", "use", "port", "x", "y", "orient", "layer", "x0", "y0", "x1", "y1"]
OUTLINE_COLUMNS = ["shape", "layer", "x0", "y0", "x1", "y1"]
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north")

# A scaled place is snapped to the pin layer's track grid, which moves it
# by half a pitch at most (0.21 um up the side edges, 0.24 um along the
# south edge). A micrometre leaves one more track (0.48 um) for the pin
# placer's own snap and stays far under the table's closest pin spacing of
# 7.68 um, so a pin that takes a neighbour's place still fails.
SCALED_TOLERANCE_UM = 1.0

# The flow grows the keep-out's corner to whole sites and rows, so a shape
# may reach up to one row beyond the exact square to the west and south.
KEEPOUT_GROWTH_UM = 3.78


@dataclass
class PinPort:
    x: float
    y: float
    orient: str
    shapes: list = field(default_factory=list)


@dataclass
class LayoutPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    ports: list = field(default_factory=list)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def um(value, units):
    return round(value / units, 4)


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def read_def(path):
    """Units, die area, pins and keep-out shapes of a DEF"""
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    units_match = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die_match = re.search(r"\bDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    blockages = re.search(r"^BLOCKAGES\s+(\d+)\s*;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if not units_match or not die_match or not section or not blockages:
        raise ParseError(f"{path}: no UNITS, DIEAREA, PINS or BLOCKAGES section")
    units = int(units_match.group(1))
    die = tuple(um(float(value), units) for value in die_match.groups())
    keepout = read_blockages(blockages.group(2), int(blockages.group(1)), units)

    pins = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"unread PINS statement: {' '.join(words[:6])}")
        pins.append(parse_pin(words, units))
    if len(pins) != int(section.group(1)):
        raise ParseError(f"PINS holds {len(pins)} pins, its header says {section.group(1)}")
    return units, die, pins, keepout


def parse_pin(words, units):
    pin = LayoutPin(words[1])
    shapes = []
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ParseError(f"pin {pin.name}: unread word '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin.net = words[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin.direction = words[index]
            index += 1
        elif key == "USE":
            pin.use = words[index]
            index += 1
        elif key == "PORT":
            if shapes:
                raise ParseError(f"pin {pin.name}: shapes before its first PORT")
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                raise ParseError(f"pin {pin.name}: unread LAYER shape")
            corners = [float(words[index + offset]) for offset in (1, 2, 5, 6)]
            shapes.append((layer, *(um(value, units) for value in corners)))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise ParseError(f"pin {pin.name}: unread placement")
            x, y = um(float(words[index + 1]), units), um(float(words[index + 2]), units)
            pin.ports.append(PinPort(x, y, words[index + 4], shapes))
            shapes = []
            index += 5
        else:
            raise ParseError(f"pin {pin.name}: '+ {key}' is not read by this check")
    if shapes or not pin.ports:
        raise ParseError(f"pin {pin.name}: a port without placement, or no port")
    if any(not port.shapes for port in pin.ports):
        raise ParseError(f"pin {pin.name}: a port without a shape")
    return pin


# ----------------------------------------------------------------------------
# DEF blockages
# ----------------------------------------------------------------------------

def read_blockages(body, count, units):
    """Keep-out shapes as (PLACEMENT or LAYER, layer, x0, y0, x1, y1), from
    the hard placement blockages and the routing blockages. Soft and partial
    placement blockages only steer the placer and are left out."""
    shapes = []
    statements = [statement.split() for statement in body.split(";") if statement.split()]
    if len(statements) != count:
        raise ParseError(f"BLOCKAGES holds {len(statements)} blockages, its header says {count}")
    for words in statements:
        if words[0] != "-" or len(words) < 2 or words[1] not in ("LAYER", "PLACEMENT"):
            raise ParseError(f"unread BLOCKAGES statement: {' '.join(words[:6])}")
        kind = words[1]
        layer = ""
        index = 2
        if kind == "LAYER":
            if len(words) < 3:
                raise ParseError("routing blockage without a layer")
            layer = words[2]
            index = 3
        hard = True
        while index < len(words) and words[index] == "+":
            option = words[index + 1] if index + 1 < len(words) else ""
            if kind == "PLACEMENT" and option == "SOFT":
                hard = False
                index += 2
            elif kind == "PLACEMENT" and option == "PARTIAL":
                hard = False
                index += 3
            else:
                raise ParseError(f"{kind} blockage: '+ {option}' is not read by this check")
        rectangles = 0
        while index < len(words):
            corners = words[index:index + 9]
            if (len(corners) != 9 or corners[0] != "RECT" or corners[1] != "(" or corners[4] != ")"
                    or corners[5] != "(" or corners[8] != ")"):
                raise ParseError(f"{kind} blockage: unread shape at '{' '.join(words[index:index + 4])}'")
            if hard:
                x0, y0, x1, y1 = (um(float(corners[offset]), units) for offset in (2, 3, 6, 7))
                shapes.append((kind, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            rectangles += 1
            index += 9
        if not rectangles:
            raise ParseError(f"{kind} blockage without a shape")
    return shapes


def describe(shape):
    kind, layer, *corners = shape
    return f"{kind} {layer + ' ' if layer else ''}({' '.join(f'{value:g}' for value in corners)})"


# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

def table_rows(pins):
    for pin in pins:
        for number, port in enumerate(pin.ports):
            for layer, x0, y0, x1, y1 in port.shapes:
                yield [pin.name, pin.net, pin.direction, pin.use, number, port.x, port.y, port.orient,
                       layer, x0, y0, x1, y1]


def write_table(path, pins, die, keepout, source, release, command):
    def cells(row):
        return [repr(value) if isinstance(value, float) else value for value in row]

    with open(path, "w", newline="") as handle:
        handle.write("# Pins, die area and keep-out of slvsec_tx, one row a shape, coordinates in um\n")
        handle.write(f"# release: {release}\n")
        handle.write(f"# generated by: {command}\n")
        handle.write(f"# source DEF sha256: {digest(source)}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in table_rows(pins):
            writer.writerow(cells(row))
        writer.writerow(OUTLINE_COLUMNS)
        writer.writerow(cells(["DIEAREA", "", *die]))
        for shape in sorted(keepout):
            writer.writerow(cells(shape))


def read_table(path):
    header = {}
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                key, _, value = line[1:].partition(":")
                header[key.strip()] = value.strip()
            else:
                lines.append(line)
    reader = csv.reader(io.StringIO("".join(lines)))
    if next(reader, None) != COLUMNS:
        raise ParseError(f"{path}: the column line is not {','.join(COLUMNS)}")
    if "source DEF sha256" not in header:
        raise ParseError(f"{path}: no source DEF sha256 line")

    pins = {}
    order = []
    outline = None
    for number, row in enumerate(reader, 2):
        if row == OUTLINE_COLUMNS:
            outline = number
            break
        if len(row) != len(COLUMNS):
            raise ParseError(f"{path}: row {number} has {len(row)} fields")
        name, net, direction, use, port, x, y, orient, layer, x0, y0, x1, y1 = row
        try:
            port = int(port)
            x, y, x0, y0, x1, y1 = (float(value) for value in (x, y, x0, y0, x1, y1))
        except ValueError as error:
            raise ParseError(f"{path}: row {number}: {error}") from error
        if name not in pins:
            pins[name] = LayoutPin(name, net, direction, use)
            order.append(name)
        pin = pins[name]
        if port == len(pin.ports):
            pin.ports.append(PinPort(x, y, orient))
        elif port != len(pin.ports) - 1:
            raise ParseError(f"{path}: row {number}: port {port} of {name} out of sequence")
        pin.ports[port].shapes.append((layer, x0, y0, x1, y1))
    if outline is None:
        raise ParseError(f"{path}: no die area and keep-out rows after the line {','.join(OUTLINE_COLUMNS)}")

    dies = []
    keepout = []
    for number, row in enumerate(reader, outline + 1):
        if len(row) != len(OUTLINE_COLUMNS) or row[0] not in ("DIEAREA", "PLACEMENT", "LAYER"):
            raise ParseError(f"{path}: row {number} is no die area or keep-out shape")
        try:
            corners = tuple(float(value) for value in row[2:])
        except ValueError as error:
            raise ParseError(f"{path}: row {number}: {error}") from error
        if row[0] == "DIEAREA":
            dies.append(corners)
        else:
            keepout.append((row[0], row[1], *corners))
    if len(dies) != 1 or not any(shape[0] == "PLACEMENT" for shape in keepout):
        raise ParseError(f"{path}: {len(dies)} die areas and "
                         f"{sum(shape[0] == 'PLACEMENT' for shape in keepout)} placement keep-out shapes, "
                         f"one and at least one expected")
    return header, [pins[name] for name in order], dies[0], keepout


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def edge_sequences(pins, die, names):
    sequences = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin.use in SUPPLY_USES or pin.name not in names:
            continue
        port = pin.ports[0]
        edge = edge_of(port.x, port.y, die)
        along = port.y if edge in ("west", "east") else port.x
        sequences[edge].append((along, pin.name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in sequences.items()}


# ----------------------------------------------------------------------------
# Comparison with the table scaled to the layout's die
# ----------------------------------------------------------------------------

def scaled_place(x, y, reference_die, die):
    """Place of a reference pin on the layout's die: scaled along its edge,
    at the same depth from that edge"""
    scale_x = (die[2] - die[0]) / (reference_die[2] - reference_die[0])
    scale_y = (die[3] - die[1]) / (reference_die[3] - reference_die[1])
    edge = edge_of(x, y, reference_die)
    if edge in ("west", "east"):
        along = die[1] + (y - reference_die[1]) * scale_y
        across = die[0] + (x - reference_die[0]) if edge == "west" else die[2] - (reference_die[2] - x)
        return across, along
    along = die[0] + (x - reference_die[0]) * scale_x
    across = die[1] + (y - reference_die[1]) if edge == "south" else die[3] - (reference_die[3] - y)
    return along, across


def compare_scaled(layout, reference, die, reference_die, tolerance):
    here = {pin.name: pin for pin in layout}
    there = {pin.name: pin for pin in reference}
    common = [name for name in there if name in here]
    signals = [name for name in common if there[name].use not in SUPPLY_USES]
    results = []

    def item(what, offenders):
        results.append((not offenders, what, offenders))

    item("no pin of 1.0 missing", [name for name in there if name not in here])
    item("no pin added", [name for name in here if name not in there])
    item("same net, direction and use",
         [name for name in common
          if (here[name].net, here[name].direction, here[name].use)
          != (there[name].net, there[name].direction, there[name].use)])

    moved = []
    worst = (0.0, "")
    for name in signals:
        ours, theirs = here[name].ports, there[name].ports
        if len(ours) != len(theirs):
            moved.append(f"{name} has {len(ours)} ports, {len(theirs)} in 1.0")
            continue
        for port, reference_port in zip(ours, theirs):
            x, y = scaled_place(reference_port.x, reference_port.y, reference_die, die)
            off = max(abs(port.x - x), abs(port.y - y))
            worst = max(worst, (off, name))
            if off > tolerance:
                moved.append(f"{name} {off:.2f} um from ({x:.2f}, {y:.2f})")
    item(f"signal pins at their scaled places, within {tolerance:g} um (worst {worst[0]:.2f} um, {worst[1]})",
         moved)
    item("signal pins on their edges in 1.0",
         [name for name in signals
          if edge_of(here[name].ports[0].x, here[name].ports[0].y, die)
          != edge_of(there[name].ports[0].x, there[name].ports[0].y, reference_die)])
    item("same layers",
         [name for name in signals
          if [[s[0] for s in p.shapes] for p in here[name].ports]
          != [[s[0] for s in p.shapes] for p in there[name].ports]])
    item("same shapes and orientation",
         [name for name in signals
          if [(p.orient, sorted(shape[1:] for shape in p.shapes)) for p in here[name].ports]
          != [(p.orient, sorted(shape[1:] for shape in p.shapes)) for p in there[name].ports]])

    names = set(signals)
    ours = edge_sequences(layout, die, names)
    theirs = edge_sequences(reference, reference_die, names)
    changed = []
    for edge in EDGES:
        first = next((a for a, b in zip(ours[edge], theirs[edge]) if a != b), None)
        if first is not None or len(ours[edge]) != len(theirs[edge]):
            changed.append(f"{edge} edge from {first}")
    counts = ", ".join(f"{edge} {len(theirs[edge])}" for edge in EDGES if theirs[edge])
    results.append((not changed, f"same order along each edge ({counts})", changed))
    return results


def compare_keepout_scaled(die, keepout, reference_keepout):
    side = (die[2] - die[0]) / 6.0
    square = (die[2] - side, die[3] - side, die[2], die[3])
    grid = 0.0005
    wanted = sorted({(shape[0], shape[1]) for shape in reference_keepout})

    # The keep-out's shapes reach the die's north-east corner. Any other
    # hard blockage is the floorplan's own, and must keep clear of them.
    corner = [shape for shape in keepout if shape[4] >= die[2] - grid and shape[5] >= die[3] - grid]
    others = [shape for shape in keepout if shape not in corner]
    offenders = []
    for kind, layer in wanted:
        shapes = [shape for shape in corner if (shape[0], shape[1]) == (kind, layer)]
        name = f"{kind} {layer}".strip()
        if len(shapes) != 1:
            offenders.append(f"{name}: {len(shapes)} shapes at the corner")
            continue
        x0, y0, x1, y1 = shapes[0][2:]
        covers = x0 <= square[0] + grid and y0 <= square[1] + grid and x1 >= square[2] - grid and y1 >= square[3] - grid
        tight = x0 >= square[0] - KEEPOUT_GROWTH_UM and y0 >= square[1] - KEEPOUT_GROWTH_UM \
            and x1 <= die[2] + grid and y1 <= die[3] + grid
        if not covers or not tight:
            offenders.append(describe(shapes[0]))
    extra = [describe(shape) for shape in corner if (shape[0], shape[1]) not in wanted]
    reach = KEEPOUT_GROWTH_UM
    beside = [describe(shape) for shape in others
              if shape[4] >= square[0] - reach and shape[5] >= square[1] - reach]
    return [
        (not offenders, f"keep-out a sixth of the die wide ({side:.1f} um) in the north-east corner", offenders),
        (not extra and not beside, f"no hard blockage beside the keep-out ({len(others)} elsewhere)", extra + beside),
    ]


def compare_outline(die, keepout, reference_die, reference_keepout):
    results = []

    def shapes_apart(kind):
        ours = sorted(shape for shape in keepout if shape[0] == kind)
        theirs = sorted(shape for shape in reference_keepout if shape[0] == kind)
        return ([f"{describe(shape)} only in the layout" for shape in ours if shape not in theirs]
                + [f"{describe(shape)} only in 1.0" for shape in theirs if shape not in ours])

    results.append((die == reference_die, "same die area",
                    [] if die == reference_die else [f"({' '.join(f'{value:g}' for value in die)}) against "
                                                     f"({' '.join(f'{value:g}' for value in reference_die)})"]))
    offenders = shapes_apart("PLACEMENT")
    results.append((not offenders, "same hard placement blockages", offenders))
    offenders = shapes_apart("LAYER")
    results.append((not offenders, "same routing blockages", offenders))
    return results


def compare(layout, reference, die):
    here = {pin.name: pin for pin in layout}
    there = {pin.name: pin for pin in reference}
    common = [name for name in there if name in here]
    results = []

    def item(what, offenders):
        results.append((not offenders, what, offenders))

    item("no pin of 1.0 missing", [name for name in there if name not in here])
    item("no pin added", [name for name in here if name not in there])
    item("same net, direction and use",
         [name for name in common
          if (here[name].net, here[name].direction, here[name].use)
          != (there[name].net, there[name].direction, there[name].use)])
    item("no pin moved",
         [name for name in common
          if [(p.x, p.y) for p in here[name].ports] != [(p.x, p.y) for p in there[name].ports]])
    item("same layers",
         [name for name in common
          if [[s[0] for s in p.shapes] for p in here[name].ports]
          != [[s[0] for s in p.shapes] for p in there[name].ports]])
    item("same shapes and orientation",
         [name for name in common
          if [(p.orient, sorted(shape[1:] for shape in p.shapes)) for p in here[name].ports]
          != [(p.orient, sorted(shape[1:] for shape in p.shapes)) for p in there[name].ports]])

    names = set(common)
    ours = edge_sequences(layout, die, names)
    theirs = edge_sequences(reference, die, names)
    changed = []
    for edge in EDGES:
        first = next((a for a, b in zip(ours[edge], theirs[edge]) if a != b), None)
        if first is not None or len(ours[edge]) != len(theirs[edge]):
            changed.append(f"{edge} edge from {first}")
    counts = ", ".join(f"{edge} {len(theirs[edge])}" for edge in EDGES if theirs[edge])
    results.append((not changed, f"same order along each edge ({counts})", changed))
    return results


def run_compare(def_path, table_path, quiet=False, tolerance=None):
    _, die, layout, keepout = read_def(def_path)
    header, reference, reference_die, reference_keepout = read_table(table_path)
    if tolerance is None:
        results = compare(layout, reference, die) + compare_outline(die, keepout, reference_die, reference_keepout)
    else:
        results = compare_scaled(layout, reference, die, reference_die, tolerance) \
            + compare_keepout_scaled(die, keepout, reference_keepout)
    failed = 0
    if not quiet:
        print(f"reference  {table_path}, release {header.get('release', 'not given')}, "
              f"DEF sha256 {header['source DEF sha256'][:12]}")
        print(f"layout     {def_path}, sha256 {digest(def_path)[:12]}")
        if tolerance is not None:
            print(f"scaled     die {die[2] - die[0]:g} x {die[3] - die[1]:g} um against "
                  f"{reference_die[2] - reference_die[0]:g} x {reference_die[3] - reference_die[1]:g} um, "
                  f"x by {(die[2] - die[0]) / (reference_die[2] - reference_die[0]):.4f}, "
                  f"y by {(die[3] - die[1]) / (reference_die[3] - reference_die[1]):.4f}")
        print(f"pins       {len(layout)} in the layout, {len(reference)} in the reference")
        print(f"keep-out   {len(keepout)} shapes in the layout, {len(reference_keepout)} in the reference")
    for ok, what, offenders in results:
        failed += not ok
        if not quiet:
            detail = f"{len(offenders)}: " + ", ".join(offenders[:4]) if offenders else ""
            print(f"{'pass' if ok else 'FAIL':4}  {what:44} {detail}")
    return results, failed


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each damage to one part of a copy (header, pins or blockages) must fail
# the named item, which the undamaged copy passes, and a damage with no item
# named must pass. A damage applies to the first match, or to every match
# where marked. The last field is the change in the part's count.
DAMAGES = [
    ("lane_word[5] moved 0.48 um north", "pins", r"(- lane_word\[5\] .*?\+ FIXED \( \d+ )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) + 480), False, "no pin moved", 0),
    ("scan_en on another layer", "pins", r"(- scan_en .*?\+ LAYER )Metal(\d)",
     lambda m: m.group(1) + ("Metal5" if m.group(2) == "4" else "Metal4"), False, "same layers", 0),
    ("pix_valid removed", "pins", r"\n\s*- pix_valid .*?;", lambda m: "", False, "no pin of 1.0 missing", -1),
    ("pin added", "pins", r"(\n\s*- pix_valid )(.*?;)",
     lambda m: m.group(0) + m.group(1).replace("pix_valid", "pix_spare") + m.group(2).replace("pix_valid", "pix_spare"),
     False, "no pin added", 1),
    ("lnk_stop_ack made an input", "pins", r"(- lnk_stop_ack .*?DIRECTION )OUTPUT", lambda m: m.group(1) + "INPUT",
     False, "same net, direction and use", 0),
    ("scan_in[0] pin widened", "pins", r"(- scan_in\[0\] .*?\+ LAYER \S+ \( )(-?\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) - 200), False, "same shapes and orientation", 0),
    ("lane_word[0] and lane_word[1] swapped", "pins",
     r"(- lane_word\[0\] .*?\+ FIXED )(\( \d+ \d+ \))(.*?- lane_word\[1\] .*?\+ FIXED )(\( \d+ \d+ \))",
     lambda m: m.group(1) + m.group(4) + m.group(3) + m.group(2), False, "same order along each edge", 0),
    ("die area 0.48 um wider", "header", r"(DIEAREA \( -?\d+ -?\d+ \) \( )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) + 480), False, "same die area", 0),
    ("keep-out moved 0.48 um west", "blockages", r"(- (?:LAYER \S+|PLACEMENT) RECT \( )(\d+)( \d+ \) \( )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) - 480) + m.group(3) + str(int(m.group(4)) - 480), True,
     "same hard placement blockages", 0),
    ("keep-out gone from Metal3", "blockages", r"\n\s*- LAYER Metal3 RECT [^;]*;", lambda m: "", False,
     "same routing blockages", -1),
    ("soft placement blockage moved", "blockages", r"(- PLACEMENT \+ SOFT RECT \( )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) + 480), False, None, 0),
]

# Damages for the scaled mode, against the reference table itself, to a
# layout that passes it
SCALED_DAMAGES = [
    ("lane_word[5] moved one track (0.42 um) north", "pins", r"(- lane_word\[5\] .*?\+ FIXED \( \d+ )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) + 420), False, None, 0),
    ("lane_word[5] moved 2.1 um north", "pins", r"(- lane_word\[5\] .*?\+ FIXED \( \d+ )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) + 2100), False, "signal pins at their scaled places", 0),
    ("scan_in[2] and scan_in[3] swapped", "pins",
     r"(- scan_in\[2\] .*?\+ FIXED )(\( \d+ \d+ \))(.*?- scan_in\[3\] .*?\+ FIXED )(\( \d+ \d+ \))",
     lambda m: m.group(1) + m.group(4) + m.group(3) + m.group(2), False, "same order along each edge", 0),
    ("pix_data[3] moved to the south edge", "pins", r"(- pix_data\[3\] .*?\+ FIXED \( )\d+ \d+",
     lambda m: m.group(1) + "300000 360", False, "signal pins on their edges in 1.0", 0),
    ("scan_en on another layer", "pins", r"(- scan_en .*?\+ LAYER )Metal(\d)",
     lambda m: m.group(1) + ("Metal5" if m.group(2) == "4" else "Metal4"), False, "same layers", 0),
    ("VDD straps moved 10 um west", "pins", r"(- VDD .*?\+ (?:FIXED|PLACED) \( )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) - 10000), False, None, 0),
    ("keep-out 4.8 um short of its west edge", "blockages", r"(- (?:LAYER \S+|PLACEMENT) RECT \( )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) + 4800), True, "keep-out a sixth of the die wide", 0),
    ("keep-out grown 10 um west", "blockages", r"(- (?:LAYER \S+|PLACEMENT) RECT \( )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) - 10000), True, "keep-out a sixth of the die wide", 0),
    ("keep-out gone from Metal3", "blockages", r"\n\s*- LAYER Metal3 RECT [^;]*;", lambda m: "", False,
     "keep-out a sixth of the die wide", -1),
    ("soft placement blockage moved", "blockages", r"(- PLACEMENT \+ SOFT RECT \( )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) + 480), False, None, 0),
]

COUNT_LINES = {"pins": r"^PINS (\d+)", "blockages": r"^BLOCKAGES (\d+)"}


def self_test(def_path, work, reference=None, tolerance=None):
    text = Path(def_path).read_text()
    parts = {"header": text[:text.index("\nCOMPONENTS") + 1] if "\nCOMPONENTS" in text else ""}
    for part, keyword in (("pins", "PINS"), ("blockages", "BLOCKAGES")):
        section = re.search(rf"^{keyword}\s+\d+\s*;.*?^END {keyword}\n", text, re.MULTILINE | re.DOTALL)
        parts[part] = section.group(0) if section else ""
    if not all(parts.values()):
        print(f"FAIL  {def_path} has no header, PINS or BLOCKAGES section")
        return 1

    def write_copy(path, edited):
        path.write_text(edited["header"] + edited["pins"] + edited["blockages"] + "END DESIGN\n")

    if work:
        Path(work).mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    with tempfile.TemporaryDirectory(dir=work) as folder:
        copy = Path(folder) / "copy.def"
        table = Path(folder) / "pins.csv"
        write_copy(copy, parts)
        if tolerance is None:
            _, die, pins, keepout = read_def(copy)
            write_table(table, pins, die, keepout, copy, "under test", "pin_compare.py --self-test")
            against = "its own table"
        else:
            table.write_text(Path(reference).read_text())
            against = f"{reference} scaled"
        _, base_failed = run_compare(copy, table, quiet=True, tolerance=tolerance)
        print(f"{'pass' if not base_failed else 'FAIL'}  undamaged copy against {against}: "
              f"{base_failed} items failed")
        passed += not base_failed
        failed += bool(base_failed)

        for name, part, pattern, replacement, every, wanted, added in (DAMAGES if tolerance is None
                                                                        else SCALED_DAMAGES):
            damaged, count = re.subn(pattern, replacement, parts[part], count=0 if every else 1, flags=re.DOTALL)
            if count == 0:
                print(f"FAIL  {name}: the damage did not apply")
                failed += 1
                continue
            if part in COUNT_LINES:
                damaged = re.sub(COUNT_LINES[part], lambda m: f"{m.group(0).split()[0]} {int(m.group(1)) + added}",
                                 damaged, count=1)
            write_copy(copy, dict(parts, **{part: damaged}))
            results, _ = run_compare(copy, table, quiet=True, tolerance=tolerance)
            failing = [what for ok, what, _ in results if not ok]
            if wanted is None:
                ok = not failing
                verdict = "passes, as it must" if ok else "fails"
            else:
                ok = any(what.startswith(wanted) for what in failing)
                verdict = f"{'caught by' if ok else 'not caught by'} '{wanted}'"
            print(f"{'pass' if ok else 'FAIL'}  {name}: {verdict} (failing: {', '.join(failing) or 'none'})")
            passed += ok
            failed += not ok

        # a table that lacks the die area and keep-out rows can't be read
        write_copy(copy, parts)
        rows = table.read_text()
        table.write_text(rows[:rows.index(",".join(OUTLINE_COLUMNS))])
        try:
            run_compare(copy, table, quiet=True, tolerance=tolerance)
            ok = False
        except ParseError:
            ok = True
        print(f"{'pass' if ok else 'FAIL'}  table without its die area and keep-out rows: "
              f"{'refused' if ok else 'read'}")
        passed += ok
        failed += not ok
    print(f"pin compare self-test: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--reference", help="table of pins, die area and keep-out to compare with")
    mode.add_argument("--write", help="table to write from the DEF")
    mode.add_argument("--self-test", action="store_true")
    parser.add_argument("--release", default="1.0", help="release named in a written table")
    parser.add_argument("--work", help="folder for the self-test's copies")
    parser.add_argument("--scaled", action="store_true",
                        help="signal pins at the reference's places scaled to the layout's die")
    parser.add_argument("--scaled-reference", help="table for the self-test of the scaled mode")
    parser.add_argument("--tolerance", type=float, default=SCALED_TOLERANCE_UM, help="scaled mode, um")
    args = parser.parse_args()
    tolerance = args.tolerance if args.scaled else None
    if args.scaled and args.write:
        parser.error("--scaled compares, it writes no table")
    if args.self_test and args.scaled and not args.scaled_reference:
        parser.error("the scaled self-test needs --scaled-reference")

    try:
        if args.self_test:
            return self_test(args.def_file, args.work, args.scaled_reference, tolerance)
        if args.write:
            command = "python3 checks/pin_compare.py " + shlex.join(sys.argv[1:])
            _, die, pins, keepout = read_def(args.def_file)
            write_table(args.write, pins, die, keepout, args.def_file, args.release, command)
            print(f"wrote {args.write}: {len(pins)} pins, the die area and {len(keepout)} keep-out shapes "
                  f"from {args.def_file}")
            return 0
        results, failed = run_compare(args.def_file, args.reference, tolerance=tolerance)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  reading the layout or table: {type(error).__name__}: {error}")
        print("pin compare: 0 passed, 1 failed")
        return 1
    print(f"pin compare: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
