#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_patch.py    Release 2.3 connections on the 2.2 netlist
# ----------------------------------------------------------------------

import argparse
import json
import random
import re
import sys
import tomllib
from collections import defaultdict

import numpy

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/checks")
from defread import read_def, read_lef  # noqa: E402
from spare_distance import Nets, median_point, sort_cells, unescaped  # noqa: E402

MAX_FANOUT = 8
SAMPLES = 256
MASK = (1 << SAMPLES) - 1

# Registers of the push handshake that the ring's reset now clears, by the
# synthesized names of release 2.2
HANDSHAKE = ["u_pix_config.ack", "u_pix_config.u_req_sync.stage1", "u_pix_config.u_req_sync.stage2",
             "u_lnk_config.ack", "u_lnk_config.u_req_sync.stage1", "u_lnk_config.u_req_sync.stage2"]

# Acknowledges that a buffer clear no longer drops
ACKNOWLEDGES = [("u_pix_config.ack", "u_pix_config.u_req_sync.stage2"),
                ("u_lnk_config.ack", "u_lnk_config.u_req_sync.stage2")]

# A ring register whose clear pin is on the ring's reset tree
RING_RESET_REFERENCE = "u_ring_ctrl.u_pix_push.req"

# The ring node's shift register, which loads the read data
SHIFT_REGISTER = "u_ring_ctrl.u_node.shift[{}]"

NET_PREFIX = "eco23_"

# The change draws below these layers, so it touches no net that the base
# routed on them
HELD_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist and cells
# ----------------------------------------------------------------------

def read_functions(liberty):
    """Output functions of every cell, as Python expressions on 1-bit ints"""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
        if match and cell:
            text = match.group(1).replace("*", "&").replace("+", "|").replace("!", "~")
            functions[cell][pin] = text
    return functions


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s{}]+)\s*\)", body):
            pins[pin.group(1)] = clean(pin.group(2).strip())
        # A macro's bus is a concatenation, its highest bit first
        for pin in re.finditer(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", body, re.S):
            bits = [clean(bit.strip()) for bit in re.split(r",(?=\s)|,$", pin.group(2).strip()) if bit.strip()]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin.group(1)}[{index}]"] = net
        cells[clean(name)] = (master, pins)
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("Q", "L_LO", "L_HI") or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def is_register(self, name):
        return self.master(name).startswith(("sg13g2_sdf", "sg13g2_df", "RM_"))

    def output(self, name):
        outputs = [net for pin, net in self.pins(name).items() if pin in self.functions.get(self.master(name), {})]
        if len(outputs) != 1:
            raise PatchError(f"{name} has {len(outputs)} outputs")
        return outputs[0]

    def fanout(self, net):
        return sum(1 for cell, _ in self.loads[net] if not self.master(cell).startswith("sg13g2_antenna"))

    def is_repeater(self, name):
        master = self.master(name)
        return master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) and not self.is_register(name)

    def forward(self, cell):
        """Register pins reached from a cell's output through logic"""
        reached = set()
        stack = [cell]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for load, pin in self.loads[self.output(name)]:
                if self.is_register(load):
                    reached.add((register_name(load), pin))
                elif not self.master(load).startswith("sg13g2_antenna"):
                    stack.append(load)
        return reached


def register_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def find_register(netlist, name):
    found = [cell for cell in netlist.cells if netlist.is_register(cell) and register_name(cell) == name]
    if len(found) != 1:
        raise PatchError(f"register {name}: {len(found)} cells")
    return found[0]


def through_repeaters(netlist, net):
    """The net ahead of any buffers, and whether an odd count of inverters lies between"""
    inverted = False
    while True:
        driver = netlist.driver.get(net)
        if driver is None or not netlist.is_repeater(driver[0]):
            return net, inverted
        inverted ^= "inv" in netlist.master(driver[0])
        net = netlist.pins(driver[0])["A"]


# ----------------------------------------------------------------------
# Cone simulation
# ----------------------------------------------------------------------

def evaluate(netlist, net, forced, values, depth=0):
    """Value of a net over SAMPLES random patterns, registers and ports free"""
    if net in forced:
        return forced[net]
    if net in values:
        return values[net]
    driver = netlist.driver.get(net)
    if driver is None or depth > 40 or netlist.is_register(driver[0]):
        values[net] = random.getrandbits(SAMPLES)
        return values[net]
    cell, pin = driver
    master, pins = netlist.cells[cell]
    function = netlist.functions[master][pin]
    scope = {}
    for name in set(re.findall(r"[A-Za-z_]\w*", function)):
        scope[name] = evaluate(netlist, pins[name], forced, values, depth + 1) if name in pins else 0
    values[net] = eval(function, {}, scope) & MASK
    return values[net]


def polarity(netlist, register, net, ones):
    """Value of the net that forces the register's data pin to ones"""
    data = netlist.pins(register)["D"]
    for level in (0, 1):
        if evaluate(netlist, data, {net: MASK if level else 0}, {}) == (MASK if ones else 0):
            return level
    return None


# ----------------------------------------------------------------------
# Places and spares
# ----------------------------------------------------------------------

def region(x, y):
    if x < 150.0:
        return "west strip"
    if y < 160.0:
        return "south strip"
    if x < 830.0:
        return "SRAM column"
    return "east region"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Spare kinds that give each function with their other inputs left on the
# tie (low), and the input that takes the signal
BUFFERS = [("buf", "A"), ("xor2", "A"), ("mux2", "A0")]

# Spare kinds that invert with every input on the signal
INVERTERS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "aoi21": ["A1", "A2", "B1"],
             "oai21": ["A1", "A2", "B1"]}


class Spares:
    """Unused spares, taken only where the spare targets still hold after"""

    def __init__(self, netlist, design, macros, targets):
        self.netlist = netlist
        self.targets = targets["spares"]
        self.found = sort_cells(design, macros, self.targets)
        self.nets = Nets(design, macros, targets)
        self.clock_pin = targets["scan"]["clock_pin"]
        self.by_name = {s.name: s for s in self.found["spares"]}
        self.cells = numpy.array([(c.x, c.y) for c in self.found["cells"]])
        self.medians = []
        for unit in self.targets["units"]:
            pattern = re.compile(unit["cells"])
            members = [c for c in self.found["cells"] if pattern.search(unescaped(c.name))]
            if not members:
                raise PatchError(f"spare unit {unit['name']}: no cell matches")
            self.medians.append((unit, median_point(members)))
        self.taken = []
        self.ties = [net for net in netlist.loads if re.match(r"spare_\d+_tie_\d+_low$", net)]

    def clock(self, spare):
        return self.nets.clock_port(self.nets.net_of.get((spare.name, self.clock_pin)))

    def point(self, name):
        spare = self.by_name[name]
        return (spare.x, spare.y)

    def free(self, kind, clock=None):
        return [s for s in self.found["spares"] if s.kind == kind and s.placed and s.name not in self.taken
                and (clock is None or self.clock(s) == clock)]

    def holds_without(self, spare):
        """Pitch of the spare's kind and every unit's counts without it"""
        pitch = self.targets["pitch_um"]
        flop_kinds = set(self.targets["flop_kinds"])
        others = [s for s in self.free(spare.kind) if s.name != spare.name]
        if not others:
            return False
        points = numpy.array([(s.x, s.y) for s in others])
        used = numpy.array([self.point(name) for name in self.taken + [spare.name]])
        cells = numpy.vstack([self.cells, used])
        gaps = numpy.abs(cells[:, None, :] - points[None, :, :]).sum(axis=2).min(axis=1)
        if gaps.max() > pitch:
            return False
        left = [s for s in self.found["spares"] if s.placed and s.name not in self.taken + [spare.name]]
        for unit, (x, y) in self.medians:
            near = [s for s in left if abs(s.x - x) + abs(s.y - y) <= pitch]
            gates = sum(s.kind not in flop_kinds for s in near)
            flops = sum(s.kind in flop_kinds and self.clock(s) == unit["clock"] for s in near)
            if gates < unit["min_gates"] or flops < unit["min_flops"]:
                return False
        return True

    def take(self, kinds, point, clock=None, reach=400.0):
        """The nearest spare of one of the kinds that can go; kinds are (kind, pin) pairs"""
        ranked = []
        for kind, pin in kinds:
            for spare in self.free(kind, clock):
                ranked.append((distance((spare.x, spare.y), point), spare.name, kind, pin))
        for gap, name, kind, pin in sorted(ranked):
            if gap > reach:
                break
            if self.holds_without(self.by_name[name]):
                self.taken.append(name)
                return name, kind, pin
        raise PatchError(f"no spare of {', '.join(k for k, _ in kinds)} within {reach} um of "
                         f"({point[0]:.0f}, {point[1]:.0f}) can go without breaking a spare target")


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

class Patch:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.moves = []          # inst, pin, old net, new net, change
        self.new_nets = []
        self.used = []           # spare, kind, change
        self.added = defaultdict(int)
        self.disconnects = []    # inst, pin, old net, change

    def fanout(self, net):
        return self.netlist.fanout(net) + self.added[net]

    def move(self, cell, pin, net, change):
        old = self.netlist.pins(cell).get(pin)
        if old is None:
            raise PatchError(f"{cell}/{pin} is not connected")
        if self.fanout(net) + 1 > MAX_FANOUT and net not in self.new_nets:
            raise PatchError(f"{net} would drive {self.fanout(net) + 1} pins")
        self.moves.append({"inst": cell, "pin": pin, "from": old, "to": net, "change": change})
        self.added[net] += 1
        self.added[old] -= 1

    def disconnect(self, cell, pin, change):
        old = self.netlist.pins(cell).get(pin)
        if old is None:
            raise PatchError(f"{cell}/{pin} is not connected")
        self.disconnects.append({"inst": cell, "pin": pin, "from": old, "change": change})
        self.added[old] -= 1

    def new_net(self, name):
        if name in self.netlist.driver or name in self.netlist.loads or name in self.new_nets:
            raise PatchError(f"new net {name} exists")
        self.new_nets.append(name)
        return name

    def spare_output(self, spare, kind, change, name=None):
        net = self.new_net(name or f"{NET_PREFIX}{spare}")
        self.used.append({"spare": spare, "kind": kind, "change": change, "net": net})
        master = self.netlist.master(spare)
        pin = "Q" if kind == "flop" else [p for p in self.netlist.functions[master]][0]
        self.moves.append({"inst": spare, "pin": pin, "from": None, "to": net, "change": change})
        return net



# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

def constant(netlist, net):
    """Level of a net that a tie cell holds through repeaters, or None"""
    source, inverted = through_repeaters(netlist, net)
    driver = netlist.driver.get(source)
    if driver is None:
        return None
    level = {"L_HI": 1, "L_LO": 0}.get(driver[1])
    if level is None:
        return None
    return level ^ inverted


def reset_tree(netlist, reference):
    """Nets of the reset tree that clears the reference register, same polarity"""
    net = netlist.pins(find_register(netlist, reference))["RESET_B"]
    root, inverted = through_repeaters(netlist, net)
    if inverted:
        raise PatchError(f"{reference}: reset tree inverts between {root} and {net}")
    tree = {root: False}
    stack = [root]
    while stack:
        current = stack.pop()
        for cell, _ in netlist.loads[current]:
            if netlist.is_repeater(cell):
                output = netlist.output(cell)
                if output not in tree:
                    tree[output] = tree[current] ^ ("inv" in netlist.master(cell))
                    stack.append(output)
    return root, [name for name, flipped in tree.items() if not flipped]


def held_nets(def_path):
    """Nets of the start with wires or vias on a held layer"""
    text = open(def_path).read()
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    held = set()
    for match in re.finditer(r"\n\s+- (\S+)(.*?);", section, re.S):
        if re.search(r"\b(" + "|".join(HELD_LAYERS) + r")\w*\b", match.group(2)):
            held.add(match.group(1).replace("\\", ""))
    if not held:
        raise PatchError(f"{def_path}: no net on a held layer, which is unlikely")
    return held


def reset_change(netlist, patch, held, report):
    """The push handshake of each destination cleared by the ring's reset"""
    root, nets = reset_tree(netlist, RING_RESET_REFERENCE)
    report.append(f"reset  ring reset tree from {root}, {len(nets)} nets of its polarity, "
                  f"{sum(net in held for net in nets)} of them on a held layer")
    # The gate at the root has a single buffer to drive
    nets = [net for net in nets if net not in held and net != root]
    for name in HANDSHAKE:
        register = find_register(netlist, name)
        old = netlist.pins(register)["RESET_B"]
        if constant(netlist, old) != 1:
            raise PatchError(f"{name}: RESET_B is on {old}, which no tie-high holds")
        point = patch.places[register]
        ranked = sorted((distance(patch.places[netlist.driver[net][0]], point), net) for net in nets
                        if patch.fanout(net) + 1 <= MAX_FANOUT)
        if not ranked:
            raise PatchError(f"{name}: no net of the ring reset tree has room")
        gap, net = ranked[0]
        change = "push handshake cleared by the ring's reset"
        patch.move(register, "RESET_B", net, change)
        report.append(f"reset  {register}/RESET_B from {old} to {net}, driver {gap:.0f} um away")


def acknowledge_change(netlist, patch, report):
    """Each destination's acknowledge follows its synchronized request alone"""
    for name, stage in ACKNOWLEDGES:
        register = find_register(netlist, name)
        request = q_net(netlist, stage)
        data = netlist.pins(register)["D"]
        gate = netlist.driver.get(data)
        if gate is None or not netlist.master(gate[0]).startswith("sg13g2_and2"):
            raise PatchError(f"{name}: data is not driven by an AND2")
        inputs = {pin: net for pin, net in netlist.pins(gate[0]).items() if pin in ("A", "B")}
        if request not in inputs.values():
            raise PatchError(f"{name}: {gate[0]} does not read {request}")
        change = "acknowledge no longer dropped by a buffer clear"
        patch.move(register, "D", request, change)
        others = [cell for cell, _ in netlist.loads[data] if cell != register]
        if others:
            report.append(f"ack    {register}/D from {data} ({gate[0]}, cleared term, still read by "
                          f"{', '.join(others)}) to {request}")
        else:
            patch.disconnect(gate[0], gate[1], change + ", gate left without load")
            report.append(f"ack    {register}/D from {data} ({gate[0]}, cleared term, left without load) "
                          f"to {request}")


def q_net(netlist, name):
    return netlist.pins(find_register(netlist, name))["Q"]


def id_change(netlist, patch, spares, report, old, new):
    """ID bits that change, at the ring node's shift register"""
    ones = [bit for bit in range(32) if old >> bit & 1]
    shift = {bit: find_register(netlist, SHIFT_REGISTER.format(bit)) for bit in range(32)}

    # The select of ID: nets in the data cones of every bit that ID sets, and of none that it clears
    def cone(register):
        nets = set()
        stack = [netlist.pins(register)["D"]]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = netlist.driver.get(net)
            if driver and not netlist.is_register(driver[0]):
                stack.extend(n for p, n in netlist.pins(driver[0]).items() if p != driver[1])
        return nets
    cones = {bit: cone(shift[bit]) for bit in range(32)}
    select = set.intersection(*(cones[bit] for bit in ones)) - set.union(*(cones[bit] for bit in range(32) if bit not in ones))
    if not select:
        raise PatchError("no select net of ID")
    stack = list(select)
    while stack:
        net = stack.pop()
        for cell, _ in netlist.loads[net]:
            if netlist.is_repeater(cell) and netlist.output(cell) not in select:
                select.add(netlist.output(cell))
                stack.append(netlist.output(cell))
    level = {}
    for net in select:
        reached = [bit for bit in ones if net in cone(shift[bit])]
        if not reached:
            raise PatchError(f"select net {net} reaches no bit that ID sets")
        value = polarity(netlist, shift[reached[0]], net, True)
        if value is None:
            raise PatchError(f"select net {net} does not force ID bit {reached[0]}")
        level[net] = value
    report.append("id     select nets " + ", ".join(f"{net} (active {level[net]})" for net in sorted(select)))

    # A bit that sets takes a spare multiplexer that passes the select
    # itself while it is high; one that clears passes the multiplexer's
    # tied-low input instead
    for bit in range(32):
        before = old >> bit & 1
        after = new >> bit & 1
        if before == after:
            continue
        register = shift[bit]
        change = f"ID bit {bit} from {before} to {after}"
        room = 2 if after else 1
        active = [net for net in sorted(select) if level[net] == 1 and patch.fanout(net) + room <= MAX_FANOUT]
        if not active:
            raise PatchError(f"ID bit {bit}: no active-high select net with room")
        # A select net that the change already reads comes first, so that it
        # touches as few nets as it can; then the least loaded, then by name
        used = {move["to"] for move in patch.moves}
        net = min(active, key=lambda name: (name not in used, patch.fanout(name), name))
        data = netlist.pins(register)["D"]
        mux, _, _ = spares.take([("mux2", "S")], patch.places[register])
        tie = netlist.pins(mux)["A1"]
        if constant(netlist, tie) != 0:
            raise PatchError(f"{mux}: A1 is on {tie}, which no tie-low holds")
        patch.move(mux, "A0", data, change + ", spare multiplexer")
        if after:
            patch.move(mux, "A1", net, change + ", spare multiplexer")
        patch.move(mux, "S", net, change + ", spare multiplexer")
        output = patch.spare_output(mux, "mux2", change + ", spare multiplexer")
        patch.move(register, "D", output, change)
        passed = "a one" if after else f"its tied-low A1 ({tie})"
        report.append(f"id     bit {bit}: {mux} passes {data} or, with {net} high, {passed} to {register}/D")


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Connections of release 2.3 on the 2.2 layout, written by eco/metal_patch.py\n\n")
        out.write("set patch_new_nets {\n")
        for net in patch.new_nets:
            out.write(f"    {{{net}}}\n")
        out.write("}\n\nset patch_moves {\n")
        for move in patch.moves:
            out.write(f"    {{{{{move['inst']}}} {move['pin']} {{{move['from'] or ''}}} {{{move['to']}}}}}\n")
        out.write("}\n\nset patch_disconnects {\n")
        for item in patch.disconnects:
            out.write(f"    {{{{{item['inst']}}} {item['pin']} {{{item['from']}}}}}\n")
        out.write("}\n")


def touched_nets(patch):
    """Nets with a changed pin or new, which the change routes again"""
    nets = set(patch.new_nets)
    for move in patch.moves:
        if move["from"]:
            nets.add(move["from"])
        nets.add(move["to"])
    for item in patch.disconnects:
        nets.add(item["from"])
    return sorted(nets)


def main():
    parser = argparse.ArgumentParser(description="Release 2.3 connections on the 2.2 netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--id-old", type=lambda v: int(v, 0), required=True)
    parser.add_argument("--id-new", type=lambda v: int(v, 0), required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(1)
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
        functions = read_functions(args.liberty)
        netlist = Netlist(read_netlist(args.netlist), functions)
        design = read_def(args.def_file)
        macros = read_lef(args.lef)
        places = {}
        for name, component in design.components.items():
            places[unescaped(name)] = (component.x / design.units, component.y / design.units)
        missing = [cell for cell in netlist.cells if cell not in places]
        if missing:
            raise PatchError(f"{len(missing)} netlist cells not in the DEF, first {missing[0]}")
        patch = Patch(netlist, places)
        spares = Spares(netlist, design, macros, targets)
        report = []
        held = held_nets(args.def_file)
        reset_change(netlist, patch, held, report)
        acknowledge_change(netlist, patch, report)
        id_change(netlist, patch, spares, report, args.id_old, args.id_new)
        drawn = [net for net in touched_nets(patch) if net in held]
        if drawn:
            raise PatchError(f"the change touches {', '.join(drawn)}, routed on a held layer")
    except (PatchError, OSError, ValueError, KeyError) as error:
        print(f"metal patch: FAIL ({type(error).__name__}: {error})")
        return 1

    write_tcl(patch, args.tcl)
    cells = []
    for move in patch.moves + patch.disconnects:
        if move["inst"] not in cells:
            cells.append(move["inst"])
    table = []
    for cell in cells:
        x, y = places[cell]
        table.append({"cell": cell, "master": netlist.master(cell), "x": x, "y": y, "region": region(x, y),
                      "spare": cell.startswith("spare_")})
    nets = touched_nets(patch)
    json.dump({"moves": patch.moves, "disconnects": patch.disconnects, "new_nets": patch.new_nets, "nets": nets,
               "spares": patch.used, "cells": table}, open(args.json, "w"), indent=1)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n\n")
        out.write(f"{'cell':60s} {'master':20s} {'x':>8s} {'y':>8s}  region\n")
        for row in table:
            out.write(f"{row['cell']:60s} {row['master']:20s} {row['x']:8.1f} {row['y']:8.1f}  {row['region']}\n")
        out.write("\nNets with a changed pin or new\n")
        for net in nets:
            out.write(f"  {net}\n")
        out.write(f"\n{len(patch.moves)} pins moved, {len(patch.disconnects)} disconnected, "
                  f"{len(patch.new_nets)} new nets, {len(nets)} nets touched, "
                  f"{len(patch.used)} spares used, {len(cells)} cells reconnected\n")
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
