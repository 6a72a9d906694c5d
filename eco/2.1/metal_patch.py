#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_patch.py    Release 2.1 connections on the 2.0 netlist
# ----------------------------------------------------------------------

import argparse
import json
import itertools
import random
import re
import sys
import tomllib
from collections import defaultdict

import numpy

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/checks")
from defread import read_def, read_lef  # noqa: E402
from floorplan_check import Report  # noqa: E402
from spare_distance import Nets, median_point, nearest, sort_cells, unescaped  # noqa: E402

MAX_FANOUT = 8
SAMPLES = 256
MASK = (1 << SAMPLES) - 1

# A crossing net longer than this gets a spare buffer half way
REPEAT_LENGTH = 450.0

# Farthest spare that a hold repair takes, from the endpoint's own driver
HOLD_REACH = 250.0

# Registers of the 2.0 netlist that the change reads, by the synthesized names
LINE_WRITING = "u_write_unit.line_writing"
STOP_ACK = "u_read_handoff.stop_ack"
STOP_REQ_SYNC = "u_read_handoff.u_stop_req_sync.stage2"
PENDING = ["u_ring_ctrl.u_pix_push.pending", "u_ring_ctrl.u_lnk_push.pending"]
EPOCH_ARMED = "u_ring_ctrl.epoch_armed"
SHIFT_REGISTER = "u_ring_ctrl.u_node.shift[{}]"

# Registers that the change adds, as the 2.1 RTL names their outputs
WRITING_SYNC = ["u_read_handoff.u_line_writing_sync.stage1", "u_read_handoff.u_line_writing_sync.stage2",
                "u_read_handoff.line_writing_delay[0]", "u_read_handoff.line_writing_delay[1]"]

NET_PREFIX = "eco21_"


class PatchError(Exception):
    pass


class Quiet(Report):
    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.last = f"{what}: {detail}"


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


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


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


def tie_high(netlist, patch, point):
    """The nearest tie-high net of the design with room for one more pin"""
    ties = [net for net, (cell, pin) in netlist.driver.items()
            if pin == "L_HI" and not cell.startswith("spare_") and patch.fanout(net) + 1 <= MAX_FANOUT]
    if not ties:
        raise PatchError("no tie-high net with room")
    return min(ties, key=lambda net: distance(patch.places[netlist.driver[net][0]], point))


def q_net(netlist, name):
    return netlist.pins(find_register(netlist, name))["Q"]


def writing_change(netlist, patch, spares, report):
    """The write side's writing level, its four lnk_clk stages and the acknowledge's new term"""
    writing = q_net(netlist, LINE_WRITING)
    source = patch.places[find_register(netlist, LINE_WRITING)]
    change = "acknowledge held while a line is being written"

    # The acknowledge's set term, ANDed with the last stage low
    ack = find_register(netlist, STOP_ACK)
    gate = netlist.driver[netlist.pins(ack)["D"]][0]
    if not netlist.master(gate).startswith("sg13g2_nor2"):
        raise PatchError(f"{STOP_ACK}: data gate {gate} is {netlist.master(gate)}, not a NOR2")
    term = [net for pin, net in netlist.pins(gate).items() if pin in ("A", "B")
            and netlist.driver.get(net) and netlist.master(netlist.driver[net][0]).startswith("sg13g2_o21ai")]
    if len(term) != 1:
        raise PatchError(f"{STOP_ACK}: no single O21AI ahead of {gate}")
    hold = netlist.driver[term[0]][0]
    hold_pins = netlist.pins(hold)
    request = q_net(netlist, STOP_REQ_SYNC)
    if through_repeaters(netlist, hold_pins["B1"]) != (request, False):
        raise PatchError(f"{hold}: B1 is not the synchronized request")
    feedback = [pin for pin in ("A1", "A2") if through_repeaters(netlist, hold_pins[pin])[0] == netlist.pins(ack)["Q"]]
    if len(feedback) != 1:
        raise PatchError(f"{hold}: no single input from the acknowledge")
    set_pin = "A2" if feedback[0] == "A1" else "A1"
    set_term = hold_pins[set_pin]
    target = patch.places[hold]

    # The synchronizer and the delay registers: the spare flops nearest the
    # acknowledge that can go, strung in the order of the shortest wire from
    # the writing level to the acknowledge, the two synchronizer stages
    # counted twice so that they stay close
    chosen = []
    for _ in WRITING_SYNC:
        stage, _, _ = spares.take([("flop", "D")], target, clock="lnk_clk", reach=600.0)
        chosen.append(stage)

    def length(order):
        points = [source] + [spares.point(name) for name in order] + [target]
        hops = [distance(a, b) for a, b in zip(points, points[1:])]
        return sum(hops) + hops[1]
    stages = list(min(itertools.permutations(chosen), key=length))

    # The crossing taps the writing level's net or one of its buffered copies
    taps = [writing]
    for cell, _ in netlist.loads[writing]:
        if netlist.is_repeater(cell) and "inv" not in netlist.master(cell):
            taps.append(netlist.output(cell))
    first = spares.point(stages[0])

    def tap_gap(net):
        cells = [cell for cell, _ in netlist.loads[net]] + [netlist.driver[net][0]]
        return min(distance(patch.places[cell], first) for cell in cells)
    taps = [net for net in taps if patch.fanout(net) + 1 <= MAX_FANOUT]
    if not taps:
        raise PatchError(f"{writing}: no net of the level has room")
    chain = min(taps, key=tap_gap)
    length = tap_gap(chain)
    if length > REPEAT_LENGTH:
        middle = centre([source, first])
        repeater, kind, pin = spares.take(BUFFERS, middle, reach=250.0)
        patch.move(repeater, pin, chain, change + f", spare {kind} repeating line_writing")
        chain = patch.spare_output(repeater, kind, change + f", spare {kind} repeating line_writing")
        report.append(f"ack    {repeater} ({kind}) repeats {writing} over {length:.0f} um")
    report.append(f"ack    the crossing takes {chain}, {length:.0f} um from the first stage")
    for stage, name in zip(stages, WRITING_SYNC):
        text = f"{change}, spare flop as {name.split('.', 1)[1]} (reset pin tied high)"
        patch.move(stage, "D", chain, text)
        patch.move(stage, "RESET_B", tie_high(netlist, patch, spares.point(stage)), text)
        chain = patch.spare_output(stage, "flop", text, name)
        report.append(f"ack    {stage} holds {name}")

    mux, _, _ = spares.take([("mux2", "S")], target)
    patch.move(mux, "S", chain, change + ", spare multiplexer as AND")
    patch.move(mux, "A0", set_term, change + ", spare multiplexer as AND")
    gated = patch.spare_output(mux, "mux2", change + ", spare multiplexer as AND")
    patch.move(hold, set_pin, gated, change)
    report.append(f"ack    {hold}/{set_pin} from {set_term} to {gated}: {mux} passes it while {chain} is low")


def ring_change(netlist, patch, spares, report):
    """Every field is marked for a push on the first ring_clk edge after a ring reset"""
    armed = q_net(netlist, EPOCH_ARMED)
    gates = []
    for name in PENDING:
        pending = find_register(netlist, name)
        gate = netlist.driver[netlist.pins(pending)["D"]][0]
        if not netlist.master(gate).startswith("sg13g2_nand2"):
            raise PatchError(f"{name}: data gate {gate} is {netlist.master(gate)}")
        gates.append(gate)
    shared = set(netlist.pins(gates[0]).values()) & set(netlist.pins(gates[1]).values())
    marks = [net for net in shared if netlist.driver.get(net) and
             netlist.master(netlist.driver[net][0]).startswith("sg13g2_a21oi")]
    if len(marks) != 1:
        raise PatchError(f"pending registers share {len(marks)} A21OI inputs")
    mark_n = marks[0]
    aoi = netlist.driver[mark_n][0]
    if armed not in netlist.pins(aoi).values():
        raise PatchError(f"{aoi} does not read {armed}")
    change = "push marked on the first edge after a ring reset"
    mux, _, _ = spares.take([("mux2", "S")], patch.places[aoi])
    patch.move(mux, "S", armed, change + ", spare multiplexer as AND")
    patch.move(mux, "A1", mark_n, change + ", spare multiplexer as AND")
    gated = patch.spare_output(mux, "mux2", change + ", spare multiplexer as AND")
    for gate in gates:
        pin = [p for p, net in netlist.pins(gate).items() if net == mark_n][0]
        patch.move(gate, pin, gated, change)
    report.append(f"ring   {mux} gives {mark_n} & {armed} to {', '.join(gates)}")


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
    # A repeater's copy of the select may reach only some of the bits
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

    for bit in range(32):
        before = old >> bit & 1
        after = new >> bit & 1
        if before == after:
            continue
        if before == 1:
            raise PatchError(f"ID bit {bit} would clear, which this change does not do")
        register = shift[bit]
        change = f"ID bit {bit} from {before} to {after}"
        active = [net for net in select if level[net] == 1 and patch.fanout(net) + 2 <= MAX_FANOUT]
        if not active:
            raise PatchError(f"ID bit {bit}: no active-high select net with room")
        net = min(active, key=patch.fanout)
        data = netlist.pins(register)["D"]
        mux, _, _ = spares.take([("mux2", "S")], patch.places[register])
        patch.move(mux, "A0", data, change + ", spare multiplexer")
        patch.move(mux, "A1", net, change + ", spare multiplexer")
        patch.move(mux, "S", net, change + ", spare multiplexer")
        output = patch.spare_output(mux, "mux2", change + ", spare multiplexer")
        patch.move(register, "D", output, change)
        report.append(f"id     bit {bit}: {mux} passes {data} or, with {net} high, a one to {register}/D")


def later_copy(netlist, patch, net, arrivals):
    """The net of the same signal and polarity whose loads are reached latest"""
    root, inverted = through_repeaters(netlist, net)
    best = None
    stack = [(root, False)]
    while stack:
        candidate, flip = stack.pop()
        for cell, pin in netlist.loads[candidate]:
            if netlist.is_repeater(cell):
                stack.append((netlist.output(cell), flip ^ ("inv" in netlist.master(cell))))
        if flip != inverted or candidate == net or patch.fanout(candidate) + 1 > MAX_FANOUT:
            continue
        ends = [f"{cell}/{pin}" for cell, pin in netlist.loads[candidate] if not netlist.is_repeater(cell)]
        if not ends or any(end not in arrivals for end in ends):
            continue
        arrival = min(arrivals[end] for end in ends)
        if best is None or arrival > best[1]:
            best = (candidate, arrival)
    return best


def hold_change(netlist, patch, spares, report, holds, limit):
    """Each endpoint whose hold is under the limit moves to a later copy of its
    signal, or else takes a spare buffer or two inverting spares in reach"""
    arrivals = {pin: arrival for pin, _, arrival, _ in holds}
    for pin_name, slack, arrival, required in sorted(holds, key=lambda item: item[1]):
        if slack >= limit:
            continue
        cell, pin = pin_name.rsplit("/", 1)
        if cell not in netlist.cells or pin not in netlist.pins(cell):
            raise PatchError(f"hold pin {pin_name} is not in the netlist")
        net = netlist.pins(cell)[pin]
        change = f"hold of {pin_name} ({slack:.3f} ns at sign-off's fast corner)"

        # A copy of the signal whose own loads hold with room: the pin joins
        # them, so its path takes their delay cells
        copy = later_copy(netlist, patch, net, arrivals)
        if copy is not None and copy[1] - required >= 2 * limit:
            patch.move(cell, pin, copy[0], change + ", moved to a later copy of its signal")
            report.append(f"hold   {pin_name} ({slack:.3f} ns) from {net} to {copy[0]}, reached "
                          f"{copy[1] - arrival:.3f} ns later, about {copy[1] - required:.3f} ns of hold")
            continue
        # The pin's own driver stands beside it, as close as the macro's edge
        # allows. A buffer spare serves first, two inverting spares after.
        point = patch.places[netlist.driver[net][0]]
        try:
            spare, kind, spare_pin = spares.take(BUFFERS, point, reach=HOLD_REACH)
        except PatchError:
            spare = None
        if spare is None:
            taken = list(spares.taken)
            try:
                first, first_kind, _ = spares.take([(kind, None) for kind in INVERTERS], point, reach=HOLD_REACH)
                second, second_kind, _ = spares.take([(kind, None) for kind in INVERTERS], spares.point(first),
                                                     reach=250.0)
            except PatchError as error:
                spares.taken = taken
                report.append(f"hold   {pin_name} ({slack:.3f} ns) left as it is: {error}")
                continue
            stage = net
            for inverter, kind in ((first, first_kind), (second, second_kind)):
                for input_pin in INVERTERS[kind]:
                    patch.move(inverter, input_pin, stage, change + f", spare {kind} as inverter")
                stage = patch.spare_output(inverter, kind, change + f", spare {kind} as inverter")
            patch.move(cell, pin, stage, change)
            report.append(f"hold   {pin_name} ({slack:.3f} ns) through {first} ({first_kind}) and {second} "
                          f"({second_kind}), {distance(spares.point(first), point):.0f} um from its driver")
            continue
        patch.move(spare, spare_pin, net, change + f", spare {kind} as delay")
        delayed = patch.spare_output(spare, kind, change + f", spare {kind} as delay")
        patch.move(cell, pin, delayed, change)
        report.append(f"hold   {pin_name} ({slack:.3f} ns) through {spare} ({kind}) "
                      f"{distance(spares.point(spare), point):.0f} um from its driver")


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def read_holds(path):
    holds = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise PatchError(f"{path}: unparsed line {line.strip()}")
        holds.append((words[0], float(words[1]), float(words[2]), float(words[3])))
    if not holds:
        raise PatchError(f"{path}: no endpoint")
    return holds


def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Connections of release 2.1 on the 2.0 layout, written by eco/metal_patch.py\n\n")
        out.write("set patch_new_nets {\n")
        for net in patch.new_nets:
            out.write(f"    {{{net}}}\n")
        out.write("}\n\nset patch_moves {\n")
        for move in patch.moves:
            out.write(f"    {{{{{move['inst']}}} {move['pin']} {{{move['from'] or ''}}} {{{move['to']}}}}}\n")
        out.write("}\n\nset patch_disconnects {\n}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--holds", required=True, help="SRAM data pins and their fast hold slack")
    parser.add_argument("--hold-limit", type=float, default=0.06)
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
        writing_change(netlist, patch, spares, report)
        ring_change(netlist, patch, spares, report)
        id_change(netlist, patch, spares, report, args.id_old, args.id_new)
        hold_change(netlist, patch, spares, report, read_holds(args.holds), args.hold_limit)
    except (PatchError, OSError, ValueError, KeyError) as error:
        print(f"metal patch: FAIL ({type(error).__name__}: {error})")
        return 1

    write_tcl(patch, args.tcl)
    cells = []
    for move in patch.moves:
        if move["inst"] not in cells:
            cells.append(move["inst"])
    table = []
    for cell in cells:
        x, y = places[cell]
        table.append({"cell": cell, "master": netlist.master(cell), "x": x, "y": y, "region": region(x, y),
                      "spare": cell.startswith("spare_")})
    json.dump({"moves": patch.moves, "disconnects": [], "new_nets": patch.new_nets,
               "spares": patch.used, "cells": table}, open(args.json, "w"), indent=1)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n\n")
        out.write(f"{'cell':60s} {'master':20s} {'x':>8s} {'y':>8s}  region\n")
        for row in table:
            out.write(f"{row['cell']:60s} {row['master']:20s} {row['x']:8.1f} {row['y']:8.1f}  {row['region']}\n")
        out.write(f"\n{len(patch.moves)} pins moved, {len(patch.new_nets)} new nets, "
                  f"{len(patch.used)} spares used, {len(cells)} cells reconnected\n")
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
