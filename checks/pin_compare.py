#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_compare.py    Layout pins against the release 1.0 pin table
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
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north")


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

def read_def_pins(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    units_match = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die_match = re.search(r"\bDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units_match or not die_match or not section:
        raise ParseError(f"{path}: no UNITS, DIEAREA or PINS section")
    units = int(units_match.group(1))
    die = tuple(um(float(value), units) for value in die_match.groups())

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
    return units, die, pins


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
# Pin table
# ----------------------------------------------------------------------------

def table_rows(pins):
    for pin in pins:
        for number, port in enumerate(pin.ports):
            for layer, x0, y0, x1, y1 in port.shapes:
                yield [pin.name, pin.net, pin.direction, pin.use, number, port.x, port.y, port.orient,
                       layer, x0, y0, x1, y1]


def write_table(path, pins, source, release, command):
    with open(path, "w", newline="") as handle:
        handle.write("# Pins of slvsec_tx, one row a shape, coordinates in um\n")
        handle.write(f"# release: {release}\n")
        handle.write(f"# generated by: {command}\n")
        handle.write(f"# source DEF sha256: {digest(source)}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in table_rows(pins):
            writer.writerow([repr(value) if isinstance(value, float) else value for value in row])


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
    for number, row in enumerate(reader, 2):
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
    return header, [pins[name] for name in order]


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


def run_compare(def_path, table_path, quiet=False):
    units, die, layout = read_def_pins(def_path)
    header, reference = read_table(table_path)
    results = compare(layout, reference, die)
    failed = 0
    if not quiet:
        print(f"reference  {table_path}, release {header.get('release', 'not given')}, "
              f"DEF sha256 {header['source DEF sha256'][:12]}")
        print(f"layout     {def_path}, sha256 {digest(def_path)[:12]}")
        print(f"pins       {len(layout)} in the layout, {len(reference)} in the reference")
    for ok, what, offenders in results:
        failed += not ok
        if not quiet:
            detail = f"{len(offenders)}: " + ", ".join(offenders[:4]) if offenders else ""
            print(f"{'pass' if ok else 'FAIL':4}  {what:44} {detail}")
    return results, failed


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each damage to one pin of a copy must fail the named item, which the
# undamaged copy passes. The last field is the change in the pin count.
DAMAGES = [
    ("lane_word[5] moved 0.48 um north", r"(- lane_word\[5\] .*?\+ FIXED \( \d+ )(\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) + 480), "no pin moved", 0),
    ("scan_en on another layer", r"(- scan_en .*?\+ LAYER )Metal(\d)",
     lambda m: m.group(1) + ("Metal5" if m.group(2) == "4" else "Metal4"), "same layers", 0),
    ("pix_valid removed", r"\n\s*- pix_valid .*?;", lambda m: "", "no pin of 1.0 missing", -1),
    ("pin added", r"(\n\s*- pix_valid )(.*?;)",
     lambda m: m.group(0) + m.group(1).replace("pix_valid", "pix_spare") + m.group(2).replace("pix_valid", "pix_spare"),
     "no pin added", 1),
    ("lnk_stop_ack made an input", r"(- lnk_stop_ack .*?DIRECTION )OUTPUT", lambda m: m.group(1) + "INPUT",
     "same net, direction and use", 0),
    ("scan_in[0] pin widened", r"(- scan_in\[0\] .*?\+ LAYER \S+ \( )(-?\d+)",
     lambda m: m.group(1) + str(int(m.group(2)) - 200), "same shapes and orientation", 0),
    ("lane_word[0] and lane_word[1] swapped",
     r"(- lane_word\[0\] .*?\+ FIXED )(\( \d+ \d+ \))(.*?- lane_word\[1\] .*?\+ FIXED )(\( \d+ \d+ \))",
     lambda m: m.group(1) + m.group(4) + m.group(3) + m.group(2), "same order along each edge", 0),
]


def self_test(def_path, work):
    text = Path(def_path).read_text()
    header = text[:text.index("\nCOMPONENTS") + 1] if "\nCOMPONENTS" in text else ""
    section = re.search(r"^PINS\s+\d+\s*;.*?^END PINS\n", text, re.MULTILINE | re.DOTALL)
    if not header or not section:
        print(f"FAIL  {def_path} has no header or PINS section")
        return 1
    pins_text = section.group(0)
    if work:
        Path(work).mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    with tempfile.TemporaryDirectory(dir=work) as folder:
        copy = Path(folder) / "copy.def"
        table = Path(folder) / "pins.csv"
        copy.write_text(header + pins_text + "END DESIGN\n")
        write_table(table, read_def_pins(copy)[2], copy, "under test", "pin_compare.py --self-test")
        _, base_failed = run_compare(copy, table, quiet=True)
        print(f"{'pass' if not base_failed else 'FAIL'}  undamaged copy against its own table: "
              f"{base_failed} items failed")
        passed += not base_failed
        failed += bool(base_failed)

        for name, pattern, replacement, wanted, added in DAMAGES:
            damaged, count = re.subn(pattern, replacement, pins_text, count=1, flags=re.DOTALL)
            if count != 1:
                print(f"FAIL  {name}: the damage did not apply")
                failed += 1
                continue
            damaged = re.sub(r"^PINS (\d+)", lambda m: f"PINS {int(m.group(1)) + added}", damaged, count=1)
            copy.write_text(header + damaged + "END DESIGN\n")
            results, _ = run_compare(copy, table, quiet=True)
            failing = [what for ok, what, _ in results if not ok]
            caught = any(what.startswith(wanted) for what in failing)
            print(f"{'pass' if caught else 'FAIL'}  {name}: {'caught by' if caught else 'not caught by'} "
                  f"'{wanted}' (failing: {', '.join(failing) or 'none'})")
            passed += caught
            failed += not caught
    print(f"pin compare self-test: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--reference", help="pin table to compare with")
    mode.add_argument("--write", help="pin table to write from the DEF")
    mode.add_argument("--self-test", action="store_true")
    parser.add_argument("--release", default="1.0", help="release named in a written table")
    parser.add_argument("--work", help="folder for the self-test's copies")
    args = parser.parse_args()

    try:
        if args.self_test:
            return self_test(args.def_file, args.work)
        if args.write:
            command = "python3 checks/pin_compare.py " + shlex.join(sys.argv[1:])
            pins = read_def_pins(args.def_file)[2]
            write_table(args.write, pins, args.def_file, args.release, command)
            print(f"wrote {args.write}: {len(pins)} pins from {args.def_file}")
            return 0
        results, failed = run_compare(args.def_file, args.reference)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  reading the pins: {type(error).__name__}: {error}")
        print("pin compare: 0 passed, 1 failed")
        return 1
    print(f"pin compare: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
