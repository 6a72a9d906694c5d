#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_patch.py    Release 1.3 connections on the 1.2 netlist
# ----------------------------------------------------------------------

import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/checks")
from defread import read_def  # noqa: E402

MAX_FANOUT = 8
GROUP_REACH = 150.0
TAP_REACH = 50.0

# Spare pitch of the floorplan, less the gap between the cells' origins that
# are compared here and the centres that the spare check measures
SPARE_PITCH = 250.0
SPARE_MARGIN = 8.0
SKIP_CELLS = re.compile(r"^sg13g2_(fill_|decap_|antennanp|tie)")
SAMPLES = 256
MASK = (1 << SAMPLES) - 1

# Registers that release 1.3 changes, by the synthesized names
RELEASE_COPY = re.compile(r"(\.u_release|^u_lnk_status_release)\.release_copy$")
KEEP_REGISTERS = re.compile(r"^(u_lnk_config\.shadow\[(9|1[0-6])\]|u_lnk_datapath\.g_lane\[\d\]\.u_lane\.invert)$")
ACK_REGISTER = "u_lnk_config.ack"
REQ_SYNC = "u_lnk_config.u_req_sync.stage2"
SHIFT_REGISTER = "u_ring_ctrl.u_node.shift[{}]"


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
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = clean(pin.group(2).strip())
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
# Places and constant sources
# ----------------------------------------------------------------------

def region(x, y):
    if x < 150.0:
        return "west strip"
    if y < 160.0:
        return "south strip"
    if x < 830.0:
        return "SRAM column"
    return "east region"


# Spare kinds that give each function with their other inputs left on the
# tie (low), and the input that takes the signal
FUNCTIONS = {
    "one":      [("inv", None), ("nand2", None), ("nor2", None), ("aoi21", None), ("oai21", None)],
    "buffer":   [("buf", "A"), ("xor2", "A"), ("mux2", "A0")],
    "inverter": [("inv", "A"), ("nor2", "A")],
}


class Spares:
    """Unused spare gates and the room on spare tie nets"""

    def __init__(self, netlist, places, cells):
        self.netlist = netlist
        self.places = places
        self.cells = numpy.array(cells)
        self.free = defaultdict(list)
        for cell, (master, pins) in netlist.cells.items():
            match = re.match(r"spare_(\d+)_(\w+?)_0$", cell)
            if match and not any(pin in netlist.functions.get(master, {}) for pin in pins):
                self.free[match.group(2)].append(cell)
        self.ties = [net for net in netlist.loads if re.match(r"spare_\d+_tie_\d+_low$", net)]
        self.tie_loads = {net: netlist.fanout(net) for net in self.ties}

    def reach(self, spares):
        """Farthest distance from a standard cell to the nearest of these spares"""
        points = numpy.array([self.places[name] for name in spares])
        gaps = numpy.abs(self.cells[:, None, :] - points[None, :, :]).sum(axis=2)
        return float(gaps.min(axis=1).max())

    def nearest(self, kind, point):
        """The nearest spare whose use leaves every cell within the pitch of another"""
        ranked = sorted(self.free[kind], key=lambda name: distance(self.places[name], point))
        for cell in ranked:
            if distance(self.places[cell], point) > SPARE_PITCH:
                break
            others = [name for name in self.free[kind] if name != cell]
            if others and self.reach(others) <= SPARE_PITCH - SPARE_MARGIN:
                self.free[kind].remove(cell)
                return cell
        raise PatchError(f"no {kind} spare within {SPARE_PITCH} um of {point} can go without "
                         f"leaving a cell beyond the pitch")

    def for_function(self, function, point):
        """The nearest spare of any kind that gives the function, and its input pin"""
        ranked = []
        for kind, pin in FUNCTIONS[function]:
            for cell in self.free[kind]:
                ranked.append((distance(self.places[cell], point), cell, kind, pin))
        for gap, cell, kind, pin in sorted(ranked):
            if gap > SPARE_PITCH:
                break
            others = [name for name in self.free[kind] if name != cell]
            if others and self.reach(others) <= SPARE_PITCH - SPARE_MARGIN:
                self.free[kind].remove(cell)
                return cell, kind, pin
        raise PatchError(f"no spare within {SPARE_PITCH} um of {point} gives {function} without "
                         f"leaving a cell beyond the pitch of its kind")

    def tie(self, point, count):
        usable = [net for net in self.ties if self.tie_loads[net] + count <= MAX_FANOUT]
        if not usable:
            raise PatchError("no spare tie with room")
        net = min(usable, key=lambda name: distance(self.places[self.netlist.driver[name][0]], point))
        self.tie_loads[net] += count
        return net


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

class Patch:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.moves = []          # inst, pin, old net, new net, change
        self.disconnects = []    # inst, pin, old net, change
        self.new_nets = []
        self.used = []           # spare, kind, change
        self.added = defaultdict(int)

    def fanout(self, net):
        return self.netlist.fanout(net) + self.added[net]

    def move(self, cell, pin, net, change):
        old = self.netlist.pins(cell).get(pin)
        if old is None:
            raise PatchError(f"{cell}/{pin} is not connected")
        self.moves.append({"inst": cell, "pin": pin, "from": old, "to": net, "change": change})
        self.added[net] += 1
        self.added[old] -= 1

    def disconnect(self, cell, pin, change):
        self.disconnects.append({"inst": cell, "pin": pin, "from": self.netlist.pins(cell)[pin], "change": change})

    def spare_output(self, spare, kind, change):
        net = f"eco13_{spare}"
        self.new_nets.append(net)
        self.used.append({"spare": spare, "kind": kind, "change": change, "net": net})
        pin = [p for p in self.netlist.functions[self.netlist.master(spare)]][0]
        self.moves.append({"inst": spare, "pin": pin, "from": None, "to": net, "change": change})
        return net


def constant_pins(patch, spares, pins, level, change):
    """Drive pins at a constant level from spare ties or spare inverters"""
    groups = cluster([(cell, pin, patch.places[cell]) for cell, pin in pins], MAX_FANOUT)
    for group in groups:
        point = centre([p for _, _, p in group])
        if level == 0:
            net = spares.tie(point, len(group))
        else:
            spare, kind, _ = spares.for_function("one", point)
            net = patch.spare_output(spare, kind, change + ", constant high")
        for cell, pin, _ in group:
            patch.move(cell, pin, net, change)


def cluster(items, size, reach=GROUP_REACH):
    """Groups of at most size items within reach of their westmost member"""
    left = sorted(items, key=lambda item: (item[2][0], item[2][1]))
    groups = []
    while left:
        seed = left.pop(0)
        left.sort(key=lambda item: distance(item[2], seed[2]))
        near = [item for item in left if distance(item[2], seed[2]) <= reach][:size - 1]
        groups.append([seed] + near)
        left = [item for item in left if item not in near]
    return groups


def reset_change(netlist, patch, report):
    """Each unit's reset tree takes the feed of its release register"""
    copies = sorted(cell for cell in netlist.cells if netlist.is_register(cell) and RELEASE_COPY.search(register_name(cell)))
    if len(copies) != 10:
        raise PatchError(f"expected 10 release registers, found {len(copies)}")
    for copy in copies:
        pins = netlist.pins(copy)
        release = pins["Q"]
        feed = pins["RESET_B"]
        gates = [(cell, pin) for cell, pin in netlist.loads[release] if netlist.master(cell).startswith("sg13g2_or2")]
        if len(gates) != 1:
            raise PatchError(f"{copy}: expected one OR with scan_mode, found {len(gates)}")
        gate = gates[0][0]
        tree = netlist.output(gate)
        roots = netlist.loads[tree]
        if len(roots) != 1 or not netlist.master(roots[0][0]).startswith("sg13g2_buf"):
            raise PatchError(f"{copy}: the OR drives {roots}, not one tree root")
        root, root_pin = roots[0]
        others = [(cell, pin) for cell, pin in netlist.loads[release] if cell != gate]
        for cell, pin in others:
            if pin != "SCD" and not (netlist.is_repeater(cell) and
                                     all(p == "SCD" for _, p in netlist.loads[netlist.output(cell)])):
                raise PatchError(f"{copy}: Q also drives {cell}/{pin}, which is not a scan input")
        tap, stage = feed_tap(netlist, patch, feed, patch.places[root])
        unit = register_name(copy).replace(".u_release.release_copy", "").replace(".release_copy", "")
        change = f"reset of {unit} from the feed"
        patch.move(root, root_pin, tap, change)
        patch.disconnect(gate, "X", change + ", OR left unloaded")
        report.append(f"reset  {unit:38s} root {root} ({netlist.master(root)}) from {tree} to {tap}, "
                      f"{stage} buffers after the synchronizer's OR (release register's feed {feed}); "
                      f"{copy} and {gate} left without a functional load")


def feed_tap(netlist, patch, feed, point):
    """The earliest net of the feed's buffer chain that passes within reach of the root"""
    chain = [feed]
    while True:
        driver = netlist.driver.get(chain[-1])
        if driver is None or not netlist.master(driver[0]).startswith("sg13g2_buf"):
            break
        chain.append(netlist.pins(driver[0])["A"])
    chain.reverse()

    def reach(net):
        cells = [cell for cell, _ in netlist.loads[net]] + [netlist.driver[net][0]]
        return min(distance(patch.places[cell], point) for cell in cells)
    for stage, net in enumerate(chain):
        if stage > 0 and reach(net) <= TAP_REACH and patch.fanout(net) + 1 <= MAX_FANOUT:
            return net, stage
    if patch.fanout(feed) + 1 > MAX_FANOUT:
        raise PatchError(f"feed {feed} has no room")
    return feed, len(chain) - 1


def clear_change(netlist, patch, spares, report):
    """The kept registers lose every input of the buffer clear"""
    keep = {}
    for cell in netlist.cells:
        if netlist.is_register(cell) and KEEP_REGISTERS.match(register_name(cell)):
            keep[register_name(cell)] = cell
    if len(keep) != 16:
        raise PatchError(f"expected 16 kept registers, found {len(keep)}")

    # The acknowledge is cleared by an AND of the request and the clear's complement
    ack = find_register(netlist, ACK_REGISTER)
    gate = netlist.driver[netlist.pins(ack)["D"]][0]
    inputs = {pin: net for pin, net in netlist.pins(gate).items() if pin != netlist.output(gate) and
              pin in ("A", "B")}
    request = netlist.pins(find_register(netlist, REQ_SYNC))["Q"]
    roots = [net for net in inputs.values() if trace_back(netlist, net) != request]
    if not netlist.master(gate).startswith("sg13g2_and2") or len(roots) != 1:
        raise PatchError(f"{ACK_REGISTER}: data gate {gate} is not the AND of request and clear")
    root = roots[0]

    # Buffer and inverter tree of the clear, with the level of each net when no clear runs
    quiet = {root: 1}
    endpoints = []
    stack = [root]
    while stack:
        net = stack.pop()
        for cell, pin in netlist.loads[net]:
            if netlist.is_repeater(cell):
                out = netlist.output(cell)
                quiet[out] = quiet[net] ^ (1 if "inv" in netlist.master(cell) else 0)
                stack.append(out)
            else:
                endpoints.append((cell, pin, net))
    kept = set(keep)
    high, low = [], []
    for cell, pin, net in endpoints:
        reached = {name for name, _ in netlist.forward(cell)}
        if not reached & kept:
            continue
        if reached <= kept:
            (high if quiet[net] else low).append((cell, pin))
            report.append(f"clear  {cell} ({netlist.master(cell)}) {pin}: {net} -> {'high' if quiet[net] else 'low'}, "
                          f"feeds {', '.join(sorted(reached))}")
            continue
        shared_gate(netlist, patch, spares, cell, pin, net, quiet[net], kept, report)
    constant_pins(patch, spares, low, 0, "clear off the kept registers")
    constant_pins(patch, spares, high, 1, "clear off the kept registers")


def trace_back(netlist, net):
    while True:
        driver = netlist.driver.get(net)
        if driver is None or not netlist.is_repeater(driver[0]) or "inv" in netlist.master(driver[0]):
            return net
        net = netlist.pins(driver[0])["A"]


def shared_gate(netlist, patch, spares, cell, pin, net, level, kept, report):
    """A gate of kept and other registers: its kept loads take its value without the clear"""
    master, pins = netlist.cells[cell]
    output = netlist.output(cell)
    function = netlist.functions[master][[p for p in netlist.functions[master]][0]]
    others = [p for p in pins if p != pin and p in re.findall(r"[A-Za-z_]\w*", function)]
    if len(others) != 1:
        raise PatchError(f"{cell}: shared gate with {len(others) + 1} inputs")
    other = pins[others[0]]
    scope = {pin: level, others[0]: 0}
    at_low = eval(function, {}, scope) & 1
    scope[others[0]] = 1
    at_high = eval(function, {}, scope) & 1
    if (at_low, at_high) == (0, 1):
        source = other
    elif (at_low, at_high) == (1, 0):
        source = complement(netlist, other)
        if source is None:
            raise PatchError(f"{cell}: needs the complement of {other}")
    else:
        raise PatchError(f"{cell}: constant without the clear")
    # Loads of the output and of its repeaters, each with the level it needs
    loads = {0: [], 1: []}
    stack = [(output, 0)]
    while stack:
        net, inverted = stack.pop()
        for load, load_pin in netlist.loads[net]:
            if netlist.is_repeater(load):
                stack.append((netlist.output(load), inverted ^ (1 if "inv" in netlist.master(load) else 0)))
                continue
            reached = {register_name(load)} if netlist.is_register(load) else {name for name, _ in netlist.forward(load)}
            if reached <= kept:
                loads[inverted].append((load, load_pin, net))
            elif reached & kept:
                raise PatchError(f"{cell}: load {load} feeds kept and other registers")
    change = f"clear off the kept registers, {cell} without the clear equals {source}"
    for inverted, items in loads.items():
        if not items:
            continue
        target = source if not inverted else complement(netlist, source)
        other = complement(netlist, target) if target is not None else source
        if target is not None and patch.fanout(target) + len(items) <= MAX_FANOUT:
            pass
        else:
            # a spare repeats the level: an inverter from the other level, or a buffer
            point = centre([patch.places[load] for load, _, _ in items])
            if other is not None and patch.fanout(other) + 1 <= MAX_FANOUT:
                function, start = "inverter", other
            elif target is not None and patch.fanout(target) + 1 <= MAX_FANOUT:
                function, start = "buffer", target
            else:
                raise PatchError(f"{cell}: no net of either level has room for a spare")
            spare, kind, pin = spares.for_function(function, point)
            patch.move(spare, pin, start, change + f", spare {kind} as {function}")
            target = patch.spare_output(spare, kind, change)
        for load, load_pin, net in items:
            patch.move(load, load_pin, target, change)
            report.append(f"clear  {load} ({netlist.master(load)}) {load_pin}: {net} -> {target}")


def complement(netlist, net):
    """A net that carries the complement of net, from an inverter on either side"""
    driver = netlist.driver.get(net)
    if driver and "inv" in netlist.master(driver[0]) and netlist.is_repeater(driver[0]):
        return netlist.pins(driver[0])["A"]
    for load, _ in netlist.loads[net]:
        if "inv" in netlist.master(load) and netlist.is_repeater(load):
            return netlist.output(load)
    return None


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
        value = polarity(netlist, shift[ones[0]], net, True)
        if value is None:
            raise PatchError(f"select net {net} does not force ID bit {ones[0]}")
        level[net] = value
    report.append("id     select nets " + ", ".join(f"{net} (active {level[net]})" for net in sorted(select)))

    cleared = []
    for bit in range(32):
        before = old >> bit & 1
        after = new >> bit & 1
        if before == after:
            continue
        register = shift[bit]
        change = f"ID bit {bit} from {before} to {after}"
        if before == 1:
            pins = [(cell, pin, net) for net in select for cell, pin in netlist.loads[net]
                    if netlist.pins(register)["D"] in cone_of(netlist, cell) and not netlist.is_repeater(cell)]
            pins = [(cell, pin, net) for cell, pin, net in pins if {name for name, _ in netlist.forward(cell)} == {register_name(register)}]
            if len(pins) != 1:
                raise PatchError(f"ID bit {bit}: {len(pins)} select pins of its own")
            cell, pin, net = pins[0]
            cleared.append((cell, pin, 1 - level[net]))
            report.append(f"id     bit {bit}: {cell} ({netlist.master(cell)}) {pin} off {net}, at its inactive level")
        else:
            active = [net for net in select if level[net] == 1 and patch.fanout(net) + 2 <= MAX_FANOUT]
            if not active:
                raise PatchError(f"ID bit {bit}: no active-high select net with room")
            net = min(active, key=patch.fanout)
            data = netlist.pins(register)["D"]
            mux = spares.nearest("mux2", patch.places[register])
            patch.move(mux, "A0", data, change + ", spare multiplexer")
            patch.move(mux, "A1", net, change + ", spare multiplexer")
            patch.move(mux, "S", net, change + ", spare multiplexer")
            output = patch.spare_output(mux, "mux2", change)
            patch.move(register, "D", output, change)
            report.append(f"id     bit {bit}: {mux} passes {data} or, with {net} high, a one to {register}/D")
    for level in (0, 1):
        pins = [(cell, pin) for cell, pin, value in cleared if value == level]
        if pins:
            constant_pins(patch, spares, pins, level, "ID bits that become 0")


def cone_of(netlist, cell):
    """Data nets that the cell's output reaches"""
    nets = set()
    stack = [netlist.output(cell)]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for load, pin in netlist.loads[net]:
            if netlist.is_register(load):
                nets.add(netlist.pins(load).get("D"))
            else:
                stack.append(netlist.output(load))
    return nets


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Connections of release 1.3 on the 1.2 layout, written by eco/metal_patch.py\n\n")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--id-old", type=lambda v: int(v, 0), required=True)
    parser.add_argument("--id-new", type=lambda v: int(v, 0), required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(1)
    functions = read_functions(args.liberty)
    netlist = Netlist(read_netlist(args.netlist), functions)
    design = read_def(args.def_file)
    places = {}
    for name, component in design.components.items():
        places[clean(name).replace("\\", "")] = (component.x / design.units, component.y / design.units)
    for cell in netlist.cells:
        if cell not in places:
            places[cell] = places.get(cell.replace("\\", ""), (0.0, 0.0))
    cells = [places[clean(name).replace("\\", "")] for name, component in design.components.items()
             if component.cell.startswith("sg13g2_") and not SKIP_CELLS.match(component.cell)
             and not name.startswith("spare_")]
    patch = Patch(netlist, places)
    spares = Spares(netlist, places, cells)
    report = []
    try:
        reset_change(netlist, patch, report)
        clear_change(netlist, patch, spares, report)
        id_change(netlist, patch, spares, report, args.id_old, args.id_new)
    except PatchError as error:
        print(f"metal patch: FAIL ({error})")
        return 1

    write_tcl(patch, args.tcl)
    cells = sorted({move["inst"] for move in patch.moves} | {item["inst"] for item in patch.disconnects})
    table = []
    for cell in cells:
        x, y = places[cell]
        table.append({"cell": cell, "master": netlist.master(cell), "x": x, "y": y, "region": region(x, y),
                      "spare": cell.startswith("spare_")})
    json.dump({"moves": patch.moves, "disconnects": patch.disconnects, "new_nets": patch.new_nets,
               "spares": patch.used, "cells": table}, open(args.json, "w"), indent=1)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n\n")
        out.write(f"{'cell':60s} {'master':20s} {'x':>8s} {'y':>8s}  region\n")
        for row in table:
            out.write(f"{row['cell']:60s} {row['master']:20s} {row['x']:8.1f} {row['y']:8.1f}  {row['region']}\n")
        out.write(f"\n{len(patch.moves)} pins moved, {len(patch.disconnects)} disconnected, "
                  f"{len(patch.new_nets)} new nets, {len(patch.used)} spares used, {len(cells)} cells reconnected\n")
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
