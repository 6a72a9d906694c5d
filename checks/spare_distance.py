#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_distance.py    Spare cells against their pitch and unit counts
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
import tomllib
from dataclasses import dataclass

import numpy

from defread import ParseError, read_def, read_lef
from floorplan_check import Report, cell_box, listed_items


@dataclass
class Cell:
    name: str
    cell: str
    box: tuple
    x: float
    y: float


@dataclass
class Spare(Cell):
    cluster: str
    kind: str
    placed: bool


def as_cell(component, macro, units):
    box = cell_box(component, macro, units)
    return Cell(component.name, component.cell, box, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def unescaped(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Cells of the layout
# ----------------------------------------------------------------------------

# A spare with its output on a net was taken by a metal change. It is then
# a functional cell, so it joins the cells that need spares and leaves the
# spare counts.
def sort_cells(design, macros, spares):
    excluded = [re.compile(pattern) for pattern in spares["excluded_cells"]]
    tie_re = re.compile(spares["tie_cells"])
    name_re = re.compile(re.escape(spares["prefix"]) + r"(.+)_([a-z0-9]+)_(\d+)")
    connected = {connection for connections in design.nets.values() for connection in connections}
    found = {"cells": [], "spares": [], "used": [], "ties": [], "bad_names": [], "placed": 0}
    for component in design.components.values():
        macro = macros.get(component.cell)
        if macro is None:
            raise ParseError(f"no LEF for cell {component.cell}")
        if not macro.cls.startswith("CORE") or any(p.search(component.cell) for p in excluded):
            continue
        placed = component.status in ("PLACED", "FIXED")
        found["placed"] += placed
        cell = as_cell(component, macro, design.units)
        if not component.name.startswith(spares["prefix"]):
            if placed and not tie_re.search(component.cell):
                found["cells"].append(cell)
            continue
        match = name_re.fullmatch(component.name)
        if not match or (match.group(2) != "tie" and match.group(2) not in spares["kinds"]):
            found["bad_names"].append(component.name)
            continue
        spare = Spare(cell.name, cell.cell, cell.box, cell.x, cell.y, match.group(1), match.group(2), placed)
        if spare.kind == "tie":
            found["ties"].append(spare)
        elif any(info.get("direction") == "OUTPUT" and (component.name, pin) in connected
                 for pin, info in macro.pins.items()):
            found["used"].append(spare)
            if placed:
                found["cells"].append(cell)
        else:
            found["spares"].append(spare)
    return found


# ----------------------------------------------------------------------------
# Drivers and clock domains
# ----------------------------------------------------------------------------

class Nets:
    def __init__(self, design, macros, targets):
        self.design = design
        self.clock_ports = set(targets["spares"]["clock_ports"])
        self.clock_through = [(re.compile(cell), inp) for cell, inp, _ in targets["scan"]["clock_through"]]
        self.driver = {}
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                component = design.components.get(inst)
                if component and macros[component.cell].pins.get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (inst, pin)

    # clock port behind a net
    def clock_port(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1] if source[1] in self.clock_ports else None
            cell = self.design.components[source[0]].cell
            rule = next((inp for pattern, inp in self.clock_through if pattern.fullmatch(cell)), None)
            if rule is None:
                return None
            net = self.net_of.get((source[0], rule))
        return None


# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

def nearest(cells, spares):
    points = numpy.array([(c.x, c.y) for c in cells])
    targets = numpy.array([(s.x, s.y) for s in spares])
    best = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = numpy.abs(chunk[:, None, 0] - targets[None, :, 0]) \
            + numpy.abs(chunk[:, None, 1] - targets[None, :, 1])
        best[start:start + 4096] = distance.min(axis=1)
    return best


def check_distances(found, spares, report):
    pitch = spares["pitch_um"]
    cells = found["cells"]
    for kind in spares["kinds"]:
        of_kind = [s for s in found["spares"] if s.kind == kind and s.placed]
        what = f"distance to the nearest {kind} spare"
        if not of_kind or not cells:
            report.check(False, what, f"{len(of_kind)} spares, {len(cells)} cells")
            continue
        distance = nearest(cells, of_kind)
        worst = int(distance.argmax())
        ranked = numpy.sort(distance)
        percentile = ranked[math.ceil(0.99 * len(ranked)) - 1]
        report.check(distance[worst] <= pitch, what,
                     f"worst {distance[worst]:.1f} um ({unescaped(cells[worst].name)}), 99th percentile "
                     f"{percentile:.1f} um, {len(of_kind)} spares, at most {pitch} um")


# Take the upper of the two middle values for an even count, as the layout
# flow does. Their mean can fall in a gap between two groups of the unit's
# cells (the SRAM channels), far from either.
def median_point(cells):
    xs = sorted(c.x for c in cells)
    ys = sorted(c.y for c in cells)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def check_units(found, spares, clock_pin, nets, report):
    pitch = spares["pitch_um"]
    flop_kinds = set(spares["flop_kinds"])
    for unit in spares["units"]:
        pattern = re.compile(unit["cells"])
        members = [c for c in found["cells"] if pattern.search(unescaped(c.name))]
        clock = unit["clock"]
        what = f"spares near {unit['name']}"
        if not members:
            report.check(False, what, f"no cell matches {unit['cells']}")
            continue
        if clock not in spares["clock_ports"]:
            report.check(False, what, f"clock {clock} is not one of {', '.join(spares['clock_ports'])}")
            continue
        x, y = median_point(members)
        near = [s for s in found["spares"] if s.placed and abs(s.x - x) + abs(s.y - y) <= pitch]
        gates = sum(s.kind not in flop_kinds for s in near)
        flops = sum(s.kind in flop_kinds and nets.clock_port(nets.net_of.get((s.name, clock_pin))) == clock
                    for s in near)
        report.check(gates >= unit["min_gates"] and flops >= unit["min_flops"], what,
                     f"{gates} gates, {flops} {clock} flops (at least {unit['min_gates']} and "
                     f"{unit['min_flops']}) within {pitch} um of the median ({x:.1f}, {y:.1f}) "
                     f"of {len(members)} cells")


# ----------------------------------------------------------------------------
# Names, fraction and placement
# ----------------------------------------------------------------------------

def check_population(found, spares, report):
    kinds = spares["kinds"]
    tie_re = re.compile(spares["tie_cells"])
    flop_kinds = set(spares["flop_kinds"])
    spare_list = found["spares"]
    used = found["used"]
    every = spare_list + used
    counts = {kind: sum(s.kind == kind for s in spare_list) for kind in kinds}
    used_counts = {kind: sum(s.kind == kind for s in used) for kind in kinds}
    clusters = {s.cluster for s in every + found["ties"]}
    print(f"      {len(spare_list)} spares in {len(clusters)} clusters ("
          + ", ".join(f"{kind} {count}" for kind, count in counts.items())
          + f"), {len(found['ties'])} tie cells")
    print(f"      {len(used)} spares used ("
          + ", ".join(f"{kind} {count}" for kind, count in used_counts.items())
          + ")" + (": " + ", ".join(s.name for s in used) if used else ""))

    report.check(bool(spare_list), "spares present", f"{len(spare_list)} spares")
    none = "" if every else "no spares"
    bad = found["bad_names"]
    report.check(not bad, f"spare names {spares['prefix']}<cluster>_<kind>_<n>",
                 f"{len(bad)} not: " + ", ".join(bad[:3]) if bad else "")
    wrong = [f"{s.name} is {s.cell}" for s in every if s.cell != kinds[s.kind]]
    wrong += [f"{s.name} is {s.cell}" for s in found["ties"] if not tie_re.search(s.cell)]
    report.check(bool(every) and not wrong, "spare cells match their kind", ", ".join(wrong[:3]) or none)
    unplaced = [s.name for s in every + found["ties"] if not s.placed]
    report.check(bool(every) and not unplaced, "spares placed", ", ".join(unplaced[:3]) or none)

    flops = sum(s.kind in flop_kinds for s in spare_list)
    fraction = 100.0 * len(spare_list) / found["placed"] if found["placed"] else 0.0
    low, high = spares["min_fraction_pct"], spares["max_fraction_pct"]
    report.check(low <= fraction <= high, "spare fraction of placed standard cells",
                 f"{fraction:.2f}% in [{low}, {high}] ({len(spare_list) - flops} gates and {flops} flops "
                 f"over {found['placed']} cells, {len(used)} used and {len(found['ties'])} ties apart)")


# ----------------------------------------------------------------------------
# Tied inputs and used outputs
# ----------------------------------------------------------------------------

def check_connections(design, macros, found, targets, nets, report):
    spares = targets["spares"]
    scan = targets["scan"]
    tie_re = re.compile(spares["tie_cells"])
    flop_kinds = set(spares["flop_kinds"])
    driver = nets.driver
    net_of = nets.net_of
    clock_port = nets.clock_port

    def tied(net):
        source = driver.get(net)
        return source is not None and source[0] != "PIN" and tie_re.search(design.components[source[0]].cell)

    def drives(inst, pin):
        if inst == "PIN":
            port = design.pins.get(pin)
            return port is not None and port.direction == "INPUT"
        component = design.components.get(inst)
        return component is not None and macros[component.cell].pins.get(pin, {}).get("direction") == "OUTPUT"

    floating = []
    for spare in found["spares"]:
        for pin, info in macros[spare.cell].pins.items():
            if info.get("use") in ("POWER", "GROUND") or info.get("direction") != "INPUT":
                continue
            net = net_of.get((spare.name, pin))
            if net is not None and tied(net):
                continue
            if spare.kind in flop_kinds and pin == scan["clock_pin"] and net and clock_port(net):
                continue
            floating.append(f"{spare.name}/{pin}")

    # A used spare's inputs belong to the change, but its output must be the
    # only driver of its net.
    shared = []
    for spare in found["used"]:
        for pin, info in macros[spare.cell].pins.items():
            net = net_of.get((spare.name, pin))
            if info.get("direction") != "OUTPUT" or net is None:
                continue
            others = [f"{inst}/{other}" for inst, other in design.nets[net]
                      if (inst, other) != (spare.name, pin) and drives(inst, other)]
            if others:
                shared.append(f"{spare.name}/{pin} with {others[0]} on {net}")

    none = "" if found["spares"] else "no spares"
    report.check(bool(found["spares"]) and not floating, "spare inputs tied, flop clocks tied or clocked",
                 f"{len(floating)} not: " + ", ".join(floating[:3]) if floating else none)
    report.check(not shared, "used spares drive their nets alone",
                 f"{len(shared)} share: " + ", ".join(shared[:3]) if shared else
                 f"{len(found['used'])} used" if found["used"] else "no spare used")


# ----------------------------------------------------------------------------
# Ties of each cluster
# ----------------------------------------------------------------------------

# A used spare's inputs from logic belong to the change, but one held by a
# tie must still be held by its own cluster's, since a tie net of another
# cluster or of an SRAM ties the two together for any later change.
def check_own_ties(design, macros, found, targets, nets, report):
    spares = targets["spares"]
    scan = targets["scan"]
    tie_re = re.compile(spares["tie_cells"])
    high_re = re.compile(spares["tie_high_cells"]) if "tie_high_cells" in spares else None
    high_pins = set(spares.get("tie_high_pins", []))
    flop_kinds = set(spares["flop_kinds"])
    cluster_of = {tie.name: tie.cluster for tie in found["ties"]}
    members = {s.name: s.cluster for s in found["spares"] + found["used"] + found["ties"]}

    astray = []
    polarity = []
    inputs = 0
    for spare, used in [(s, False) for s in found["spares"]] + [(s, True) for s in found["used"]]:
        for pin, info in macros[spare.cell].pins.items():
            if info.get("use") in ("POWER", "GROUND") or info.get("direction") != "INPUT":
                continue
            if spare.kind in flop_kinds and pin == scan["clock_pin"]:
                continue
            net = nets.net_of.get((spare.name, pin))
            source = nets.driver.get(net)
            tie = source is not None and source[0] != "PIN" and tie_re.search(design.components[source[0]].cell)
            if used and not tie:
                continue
            inputs += 1
            if not tie or cluster_of.get(source[0]) != spare.cluster:
                held = "nothing" if source is None else f"{unescaped(source[0])}/{source[1]}"
                astray.append(f"{spare.name}/{pin} from {held}")
            elif not used and high_re is not None:
                high = high_re.search(design.components[source[0]].cell) is not None
                if high != (pin in high_pins):
                    polarity.append(f"{spare.name}/{pin} on {design.components[source[0]].cell}")
    report.check(not astray, "spare inputs held by their own cluster's ties",
                 f"{inputs} inputs" + (f", {len(astray)} not: " + ", ".join(astray[:3]) if astray else ""))
    if high_re is not None:
        pins = ", ".join(sorted(high_pins)) or "no pin"
        report.check(not polarity, f"unused spares tied high on {pins}, low elsewhere",
                     f"{len(polarity)} not: " + ", ".join(polarity[:3]) if polarity else "")

    reached = []
    for tie in found["ties"]:
        for pin, info in macros[tie.cell].pins.items():
            net = nets.net_of.get((tie.name, pin))
            if info.get("direction") != "OUTPUT" or net is None:
                continue
            for inst, load in design.nets[net]:
                if inst != tie.name and members.get(inst) != tie.cluster:
                    reached.append(f"{tie.name} to {unescaped(inst)}/{load}")
    beyond = f", {len(reached)} beyond: " + ", ".join(reached[:3]) if reached else ""
    report.check(not reached, "spare tie nets reach their own cluster only", f"{len(found['ties'])} ties{beyond}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--own-ties", action="store_true", help="hold every spare to its own cluster's ties")
    parser.add_argument("--listed", action="append", default=[], metavar="ITEM=KEY",
                        help="an item that fails as a listed miss, KEY being its row of the pending list")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(listed_items(args.listed, args.pending))
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        found = sort_cells(design, macros, targets["spares"])
        check_population(found, targets["spares"], report)
        check_distances(found, targets["spares"], report)
        nets = Nets(design, macros, targets)
        check_units(found, targets["spares"], targets["scan"]["clock_pin"], nets, report)
        check_connections(design, macros, found, targets, nets, report)
        if args.own_ties or targets["spares"].get("own_ties", False):
            check_own_ties(design, macros, found, targets, nets, report)
    except (OSError, ParseError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        report.check(False, "reading the layout", f"{type(error).__name__}: {error}")
    listed = f", {report.missed} listed misses" if report.missed else ""
    print(f"spares: {report.passed} passed, {report.failed} failed{listed}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
