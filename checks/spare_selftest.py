#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_selftest.py    The spare check against damaged spare sets
# ----------------------------------------------------------------------------

import argparse
import math
import re
import subprocess
import sys
import tempfile
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from defread import read_def, read_lef
from spare_distance import Nets, median_point, sort_cells, unescaped


@dataclass
class Planted:
    name: str
    cell: str
    kind: str
    x: float
    y: float
    pins: dict = field(default_factory=dict)


# ----------------------------------------------------------------------------
# Planted spares
# ----------------------------------------------------------------------------

# Clusters are the squares of a grid in rotated coordinates (x + y, x - y),
# where each square is the set of points within a Manhattan radius of its
# centre. The squares are laid in strips, each strip covering its own cells
# from the first uncovered one on, which needs fewer clusters than a fixed
# grid and keeps the planted set under the fraction ceiling.
def cluster_centres(cells, radius):
    side = 2 * radius
    best = None
    for step in range(24):
        offset = side * step / 24
        strips = {}
        for cell in cells:
            strips.setdefault(math.floor((cell.x - cell.y - offset) / side), []).append(cell.x + cell.y)
        centres = []
        for strip, along in strips.items():
            along.sort()
            index = 0
            while index < len(along):
                start = along[index]
                u, v = start + radius, offset + side * strip + radius
                centres.append(((u + v) / 2, (u - v) / 2))
                while index < len(along) and along[index] <= start + side:
                    index += 1
        if best is None or len(centres) < len(best):
            best = centres
    return best


def unit_cells(found, unit):
    pattern = re.compile(unit["cells"])
    return [c for c in found["cells"] if pattern.search(unescaped(c.name))]


def near_point(spare_list, point, pitch):
    return [p for p in spare_list if p.kind != "tie" and abs(p.x - point[0]) + abs(p.y - point[1]) <= pitch]


# A unit's spare flops take the clock net of the functional flop of the
# unit's domain nearest its median, which puts them on that domain's tree.
def unit_clock_nets(found, targets, nets):
    scan = targets["scan"]
    flop_re = re.compile(scan["flop_cells"])
    flops = [(c, nets.net_of.get((c.name, scan["clock_pin"]))) for c in found["cells"] if flop_re.fullmatch(c.cell)]
    chosen = {}
    for unit in targets["spares"]["units"]:
        members = unit_cells(found, unit)
        if not members:
            continue
        x, y = median_point(members)
        own = [(abs(c.x - x) + abs(c.y - y), net) for c, net in flops if net and nets.clock_port(net) == unit["clock"]]
        if not own:
            raise ValueError(f"no {unit['clock']} flop for {unit['name']}")
        chosen[unit["name"]] = min(own)[1]
    return chosen


def plant(found, spares, macros, clock_pin, clock_net, unit_nets, domain):
    radius = spares["pitch_um"] - 1.0
    flop_kinds = set(spares["flop_kinds"])
    planted = []

    def add_cluster(cluster, x, y, kinds, clock=None):
        low, high = f"{spares['prefix']}{cluster}_lo", f"{spares['prefix']}{cluster}_hi"
        planted.append(Planted(f"{spares['prefix']}{cluster}_tie_0", "sg13g2_tielo", "tie", x, y, {"L_LO": low}))
        planted.append(Planted(f"{spares['prefix']}{cluster}_tie_1", "sg13g2_tiehi", "tie", x, y, {"L_HI": high}))
        for kind, count in kinds.items():
            cell = spares["kinds"][kind]
            inputs = [p for p, info in macros[cell].pins.items() if info.get("direction") == "INPUT"]
            for number in range(count):
                pins = {pin: (high if pin == "RESET_B" else low) for pin in inputs}
                if clock and kind in flop_kinds:
                    pins[clock_pin] = clock
                planted.append(Planted(f"{spares['prefix']}{cluster}_{kind}_{number}", cell, kind, x, y, pins))

    one_each = {kind: 1 for kind in spares["kinds"]}
    for index, (x, y) in enumerate(cluster_centres(found["cells"], radius)):
        add_cluster(f"c{index}", x, y, one_each)

    # A unit short of spares gets clusters at its median, flops on its clock
    for number, unit in enumerate(spares["units"]):
        members = unit_cells(found, unit)
        if not members:
            continue
        median = median_point(members)
        extra = 0
        while True:
            near = near_point(planted, median, spares["pitch_um"])
            flops = sum(p.kind in flop_kinds and domain(p.pins.get(clock_pin)) == unit["clock"] for p in near)
            gates = sum(p.kind not in flop_kinds for p in near)
            if gates >= unit["min_gates"] and flops >= unit["min_flops"]:
                break
            kinds = one_each if gates < unit["min_gates"] else {kind: 1 for kind in flop_kinds}
            add_cluster(f"u{number}x{extra}", *median, kinds, unit_nets[unit["name"]])
            extra += 1

    # One spare flop clocked from a clock port, which the check allows
    flop = next(p for p in planted if p.kind in flop_kinds)
    flop.pins[clock_pin] = clock_net
    return planted


# ----------------------------------------------------------------------------
# DEF copies
# ----------------------------------------------------------------------------

def strip_spares(text, prefix):
    name = re.escape(prefix)
    text = re.sub(rf"\n\s*- {name}\S* .*?;", "", text, flags=re.DOTALL)
    return re.sub(rf"\( {name}\S* \S+ \) ", "", text)


def render(text, planted, macros, units, existing_nets):
    components = []
    nets = {}
    joins = {}
    for spare in planted:
        macro = macros[spare.cell]
        x = round((spare.x - macro.width / 2) * units)
        y = round((spare.y - macro.height / 2) * units)
        components.append(f"    - {spare.name} {spare.cell} + PLACED ( {x} {y} ) N ;\n")
        for pin, net in spare.pins.items():
            (joins if net in existing_nets else nets).setdefault(net, []).append(f"( {spare.name} {pin} )")
    net_lines = [f"    - {net} {' '.join(pins)} + USE SIGNAL ;\n" for net, pins in nets.items()]

    def count(section, extra):
        return lambda match: f"{section} {int(match.group(1)) + extra} ;"

    text = re.sub(r"^COMPONENTS (\d+) ;", count("COMPONENTS", len(components)), text, count=1, flags=re.MULTILINE)
    text = re.sub(r"^NETS (\d+) ;", count("NETS", len(net_lines)), text, count=1, flags=re.MULTILINE)
    text = text.replace("\nEND COMPONENTS", "\n" + "".join(components) + "END COMPONENTS", 1)
    text = text.replace("\nEND NETS", "\n" + "".join(net_lines) + "END NETS", 1)

    # joins to nets of the layout, in the NETS section only, since a cell
    # may have the name of a net
    head, nets_start, tail = text.partition("\nNETS ")
    for net, pins in joins.items():
        tail, done = re.subn(rf"(\n\s*- {re.escape(net)} )", lambda m: m.group(1) + " ".join(pins) + " ", tail, count=1)
        if done != 1:
            raise ValueError(f"net {net} not found in the DEF")
    return head + nets_start + tail


# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------

def damages(planted, targets, design, found, macros, signal_nets, unit_nets, domain, foreign_tie_net):
    spares = targets["spares"]
    clock_pin = targets["scan"]["clock_pin"]
    flop_kinds = set(spares["flop_kinds"])
    width, height = design.die[2] / design.units, design.die[3] / design.units
    units = {u["name"]: u for u in spares["units"]}
    ring = median_point(unit_cells(found, units["ring"]))
    lane = median_point(unit_cells(found, units["lane 7"]))
    link_net = next(net for name, net in unit_nets.items() if units[name]["clock"] == "lnk_clk")

    def copy():
        return [Planted(p.name, p.cell, p.kind, p.x, p.y, dict(p.pins)) for p in planted]

    def first(spares_list, kind):
        return next(p for p in spares_list if p.kind == kind)

    def quarter_without_nand2():
        return [p for p in copy() if not (p.kind == "nand2" and p.x < width / 2 and p.y < height / 2)]

    # Each taken xor2 drives a net of its own, as a metal change leaves it
    def quarter_xor2_used():
        result = copy()
        cell = spares["kinds"]["xor2"]
        output = next(pin for pin, info in macros[cell].pins.items() if info.get("direction") == "OUTPUT")
        for spare in result:
            if spare.kind == "xor2" and spare.x > width / 2 and spare.y > height / 2:
                spare.pins[output] = f"eco_{spare.name}"
        return result

    def ring_without_flops():
        result = copy()
        near = {p.name for p in near_point(result, ring, spares["pitch_um"]) if p.kind in flop_kinds}
        return [p for p in result if p.name not in near]

    def ring_flops_on_link_clock():
        result = copy()
        for spare in near_point(result, ring, spares["pitch_um"]):
            if spare.kind in flop_kinds and domain(spare.pins.get(clock_pin)) == "ring_clk":
                spare.pins[clock_pin] = link_net
        return result

    def lane_without_gates():
        result = copy()
        near = {p.name for p in near_point(result, lane, spares["pitch_um"]) if p.kind not in flop_kinds}
        return [p for p in result if p.name not in near]

    def input_on_signal():
        result = copy()
        first(result, "nand2").pins["A"] = signal_nets[0]
        return result

    def output_loaded():
        result = copy()
        first(result, "inv").pins["Y"] = signal_nets[1]
        return result

    def doubled():
        result = copy()
        result += [Planted(p.name[:-2] + "_1", p.cell, p.kind, p.x, p.y, dict(p.pins))
                   for p in result if p.kind != "tie"]
        return result

    def wrong_cell():
        result = copy()
        first(result, "nor2").cell = spares["kinds"]["nand2"]
        return result

    def unknown_kind():
        result = copy()
        spare = first(result, "xor2")
        spare.name = spare.name.replace("_xor2_", "_xnor3_")
        return result

    def input_on_other_cluster():
        result = copy()
        spare = first(result, "nand2")
        other = next(p for p in result if p.kind == "nand2" and p.pins["A"] != spare.pins["A"])
        spare.pins["A"] = other.pins["A"]
        return result

    # A used flop whose reset a change hung on a tie net of the layout, as
    # release 2.1's change did with the SRAMs' tie-highs
    def used_flop_on_foreign_tie():
        result = copy()
        flop = next(p for p in result if p.kind in flop_kinds)
        output = next(pin for pin, info in macros[flop.cell].pins.items() if info.get("direction") == "OUTPUT")
        flop.pins[output] = f"eco_{flop.name}"
        flop.pins["RESET_B"] = foreign_tie_net
        return result

    def tie_reaches_functional_cell():
        result = copy()
        tie = first(result, "tie")
        net = next(iter(tie.pins.values()))
        result.append(Planted("eco_tie_load", "sg13g2_buf_1", "buf", tie.x, tie.y, {"A": net}))
        return result

    def flop_reset_held_low():
        result = copy()
        flop = next(p for p in result if p.kind in flop_kinds)
        flop.pins["RESET_B"] = flop.pins[next(pin for pin in flop.pins if pin not in ("RESET_B", clock_pin))]
        return result

    return [
        ("nand2 spares removed in the south-west quarter", quarter_without_nand2,
         "distance to the nearest nand2 spare"),
        ("xor2 spares used in the north-east quarter", quarter_xor2_used,
         "distance to the nearest xor2 spare"),
        ("flop spares removed around the ring's median", ring_without_flops, "spares near ring"),
        ("ring's spare flops moved to the link clock", ring_flops_on_link_clock, "spares near ring"),
        ("spare gates removed around lane 7's median", lane_without_gates, "spares near lane 7"),
        ("spare input on a signal net", input_on_signal, "spare inputs tied"),
        ("spare output on a driven net", output_loaded, "used spares drive their nets alone"),
        ("every spare doubled", doubled, "spare fraction"),
        ("nor2 spare built from a nand2 cell", wrong_cell, "spare cells match their kind"),
        ("spare of an unknown kind", unknown_kind, "spare names"),
        ("spare input on another cluster's tie", input_on_other_cluster, "held by their own cluster's ties"),
        ("used spare flop's reset on a tie net of the layout", used_flop_on_foreign_tie,
         "held by their own cluster's ties"),
        ("spare tie net on a functional cell", tie_reaches_functional_cell, "tie nets reach their own cluster only"),
    ] + ([("spare flop's reset held by a tie-low", flop_reset_held_low, "unused spares tied high")]
         if "tie_high_cells" in spares else [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--work", help="folder for the damaged copies")
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    spares = targets["spares"]
    macros = read_lef(args.lef)
    text = strip_spares(Path(args.def_file).read_text(), spares["prefix"])

    # the layout without its own spares, as the planted spares' base
    if args.work:
        Path(args.work).mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=args.work) as folder:
        copy = Path(folder) / "copy.def"
        copy.write_text(text)
        design = read_def(copy)
        found = sort_cells(design, macros, spares)

        clock_net = next(port for port in spares["clock_ports"]
                         if ("PIN", port) in design.nets.get(port, []))
        tie_re = re.compile(spares["tie_cells"])
        signal_nets = []
        for net, connections in design.nets.items():
            cells = [design.components.get(inst) for inst, _ in connections]
            if len(connections) >= 3 and all(c is not None and not tie_re.search(c.cell) for c in cells):
                signal_nets.append(net)
            if len(signal_nets) == 2:
                break
        nets = Nets(design, macros, targets)
        foreign_tie_net = next(net for net, (inst, _) in nets.driver.items()
                               if inst != "PIN" and tie_re.search(design.components[inst].cell))
        unit_nets = unit_clock_nets(found, targets, nets)
        planted = plant(found, spares, macros, targets["scan"]["clock_pin"], clock_net, unit_nets, nets.clock_port)
        existing = set(design.nets)
        check = Path(__file__).with_name("spare_distance.py")

        # the own-tie rule runs on every copy, whether the targets ask for it or not
        def run(spare_set):
            copy.write_text(render(text, spare_set, macros, design.units, existing))
            command = [sys.executable, str(check), "--def", str(copy), "--targets", args.targets, "--own-ties"]
            for lef in args.lef:
                command += ["--lef", lef]
            result = subprocess.run(command, capture_output=True, text=True)
            lines = result.stdout.splitlines()
            return result.returncode, lines, [line for line in lines if line.startswith("FAIL")]

        returncode, lines, undamaged = run(planted)
        ties = sum(p.kind == "tie" for p in planted)
        print(f"      planted {len(planted) - ties} spares and {ties} ties on the layout less its own spares")
        for line in lines[1:]:
            if line.startswith(("pass  spare fraction", "pass  distance", "pass  spares near")):
                print("      " + line[6:].rstrip())
        passed = int(returncode == 0)
        failed = 1 - passed
        print(f"{'pass' if returncode == 0 else 'FAIL'}  planted spares pass the check: "
              f"{len(undamaged)} items failed" + (": " + "; ".join(undamaged) if undamaged else ""))

        for name, damage, item in damages(planted, targets, design, found, macros, signal_nets, unit_nets,
                                          nets.clock_port, foreign_tie_net):
            if any(item in line for line in undamaged):
                print(f"FAIL  {name}: '{item}' fails on the undamaged copy too")
                failed += 1
                continue
            returncode, _, lines = run(damage())
            caught = returncode != 0 and any(item in line for line in lines)
            print(f"{'pass' if caught else 'FAIL'}  {name}: {'caught by' if caught else 'not caught by'} '{item}'")
            passed += caught
            failed += not caught
    print(f"spare self-test: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
