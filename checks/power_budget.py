#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_budget.py    Power groups, SRAM accesses and gating levers
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import sys

CELL_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_LIB = f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{MACRO}_typ_1p20V_25C.lib"
DOMAINS = ("lnk_clk", "pix_clk", "ring_clk")
AIM_SHARE = 0.05


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attrs[name] = value.strip('"')
            position += 3
            continue
        if following != "(":
            raise BudgetError(f"{path}: unexpected token {name!r}")
        end = tokens.index(")", position)
        args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attrs[name] = args
    return root


def table_value(table, slew):
    """Energy of a passive power table at an input slew, extrapolated at its ends"""
    values = [float(word) for word in ",".join(table.attrs["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    index = [float(word) for word in table.attrs["index_1"][0].split(",")]
    if len(index) != len(values):
        raise BudgetError(f"power table of {len(values)} values on {len(index)} slews")
    upper = 1
    while upper < len(index) - 1 and slew > index[upper]:
        upper += 1
    low, high = index[upper - 1], index[upper]
    share = (slew - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def pin_groups(cell):
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            for name in pin.args:
                pins[name] = pin
    return pins


# ----------------------------------------------------------------------
# Boolean expressions of Liberty
# ----------------------------------------------------------------------

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&|*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise BudgetError(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise BudgetError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("&", "*", "!", "(") or (peek() and re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    node = either()
    if position != len(tokens):
        raise BudgetError(f"trailing tokens in {text!r}")
    return node


def probability(node, duty):
    """Chance that an expression holds, its pins taken as independent"""
    kind = node[0]
    if kind == "const":
        return float(node[1])
    if kind == "pin":
        return duty[node[1]]
    if kind == "not":
        return 1.0 - probability(node[1], duty)
    first, second = probability(node[1], duty), probability(node[2], duty)
    if kind == "and":
        return first * second
    if kind == "or":
        return first + second - first * second
    return first * (1 - second) + second * (1 - first)


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    first, second = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


def expression_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(expression_pins(child) for child in node[1:]))


class Library:
    """Output functions and input-pin internal power of the cells"""

    def __init__(self, path):
        library = read_liberty(path).groups[0]
        self.functions = {}
        self.inputs = {}
        self.input_power = {}
        self.capacitance = {}
        for cell in library.find("cell"):
            name = cell.args[0]
            pins = pin_groups(cell)
            self.capacitance[name] = {pin: float(group.attrs.get("capacitance", 0.0)) for pin, group in pins.items()}
            self.inputs[name] = [pin for pin, group in pins.items() if group.attrs.get("direction") == "input"]
            self.functions[name] = {pin: parse_expression(group.attrs["function"])
                                    for pin, group in pins.items()
                                    if group.attrs.get("direction") == "output" and "function" in group.attrs}
            powers = {}
            for pin in self.inputs[name]:
                entries = []
                for power in pins[pin].find("internal_power"):
                    when = power.attrs.get("when")
                    rise = power.find("rise_power")
                    fall = power.find("fall_power")
                    entries.append((parse_expression(when) if when else None,
                                    rise[0] if rise else None, fall[0] if fall else None))
                powers[pin] = entries
            self.input_power[name] = powers

    def energy(self, entry, rise_slew, fall_slew):
        """Energy of one transition, rise and fall averaged, in pJ"""
        _, rise, fall = entry
        parts = [table_value(table, slew) for table, slew in ((rise, rise_slew), (fall, fall_slew)) if table]
        return sum(parts) / len(parts) if parts else 0.0


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_activity(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no activity file {path}")
    toggles = {}
    for line in open(path):
        found = re.match(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
        if found:
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            toggles[name] = (float(found.group(2)), float(found.group(3)))
        elif line.startswith('set "::so::activity'):
            raise BudgetError(f"{path}: unparsed line {line.strip()}")
    if not toggles:
        raise BudgetError(f"{path}: no activity")
    return toggles


def read_table(path, numeric=()):
    if not os.path.isfile(path):
        raise BudgetError(f"no table {path}")
    rows = []
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            for column in numeric:
                row[column] = float(row[column]) if row[column] != "" else None
            rows.append(row)
    if not rows:
        raise BudgetError(f"{path}: empty")
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Grade:
    """One sign-off run of the layout and the split of its workload"""

    def __init__(self, run, split):
        self.run = run
        self.split = split
        report = json.load(open(os.path.join(run, "report.json")))
        self.figures = report["figures"]
        self.signoff_mw = self.figures["power_mw"]
        self.lnk_period = self.figures["period_lnk_clk_ns"]
        self.mhz = 1000.0 / self.lnk_period
        self.workload_ns = self.figures["workload_ns"]
        self.def_sha = sha256(os.path.join(run, "layout", "final.def"))
        self.toggles = read_activity(os.path.join(run, "activity", "activity.tcl"))
        self.periods = {}
        self.edges = {}
        for line in open(os.path.join(run, "activity", "run.log")):
            found = re.match(r"SIGNOFF clock (\S+) (\S+) (\d+)", line)
            if found:
                self.periods[found.group(1)] = float(found.group(2))
                self.edges[found.group(1)] = int(found.group(3))
        self.instances = {row["instance"]: row for row in read_table(
            os.path.join(split, "instances.tsv"),
            ("internal_w", "switching_w", "leakage_w", "clock_internal_w", "port_a_internal_w"))}
        self.unannotated = [line.strip() for line in open(os.path.join(split, "unannotated.txt")) if line.strip()]
        self.read_pins()
        self.nets = {row["net"]: row for row in read_table(os.path.join(split, "nets.tsv"), ("wire_pf", "pin_pf"))}

    def read_pins(self):
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_clocks = {}
        for row in read_table(os.path.join(self.split, "pins.tsv"), ("rise_slew_ns", "fall_slew_ns")):
            instance, pin, net = row["instance"], row["pin"], row["net"]
            if instance == "":
                self.port_clocks[pin] = row["clocks"]
                if row["direction"] == "input":
                    self.driver[net] = ("", pin)
                else:
                    self.loads[net].append(("", pin))
                continue
            self.pins[instance][pin] = row
            if row["direction"] == "output":
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))

    def activity(self, instance, pin):
        key = f"{instance}.{pin}" if instance else pin
        if key not in self.toggles:
            raise BudgetError(f"no activity for {key}")
        return self.toggles[key]

    def total(self, row):
        return row["internal_w"] + row["switching_w"] + row["leakage_w"]


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

LANE_PARTS = (
    (r"u_code_[ab]\.|parity_[ab]\[", "RS encoders and parity"),
    (r"u_fifo\.", "FIFO"),
    (r"lane_word|disparity|word_end|invert|code[01]\[|code_end", "8b/10b and lane word"),
    (r"", "lane control"),
)


def unit_of(name):
    """The unit of a named register, clock gate or SRAM"""
    lane = re.match(r"u_lnk_datapath\.g_lane\[(\d+)\]\.u_lane\.(.*)", name)
    if lane:
        for pattern, part in LANE_PARTS:
            if re.match(pattern, lane.group(2)):
                return f"lane {lane.group(1)} {part}"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("u_write_unit."):
        return "write unit"
    if name.startswith("u_buffer."):
        return "buffer channels"
    if re.match(r"u_lnk_datapath\.(u_read|u_pack|access_|capture_)", name):
        return "read pipeline"
    if name.startswith("u_lnk_datapath.u_frame."):
        return "framer and CRCs"
    if re.match(r"u_(ring_ctrl|lnk_config|pix_config|lnk_status|pix_status)\.", name):
        return "ring, configs and status"
    return "other"


def folded(unit):
    """A lane's unit as the unit of all eight"""
    return re.sub(r"^lane \d+ ", "lanes, ", unit)


# ----------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------

def first_clock(text):
    names = [name for name in text.split(",") if name]
    for domain in DOMAINS:
        if domain in names:
            return domain
    return names[0] if names else "-"


class Split:
    """Every instance's power in the groups of the budget"""

    def __init__(self, grade, library, sram_library):
        self.grade = grade
        self.library = library
        self.sram = sram_library
        self.classify()
        self.default_extra()
        self.logic_units()
        self.sram_model()
        self.assemble()

    # Roles: tree cells are the other cells that drive a clock
    def classify(self):
        grade = self.grade
        self.role = {}
        self.domain = {}
        for name, row in grade.instances.items():
            role = row["role"]
            pins = grade.pins.get(name, {})
            outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
            if role == "other":
                if any(pin["clocks"] for pin in outputs):
                    role = "tree"
                elif not outputs:
                    role = "physical"
                else:
                    role = "logic"
            self.role[name] = role
            if role in ("register", "clock_gate"):
                clock_pin = "CLK"
                self.domain[name] = first_clock(pins[clock_pin]["clocks"]) if clock_pin in pins else "-"
            elif role == "tree":
                self.domain[name] = first_clock(",".join(pin["clocks"] for pin in outputs))
            elif role == "logic":
                self.domain[name] = first_clock(",".join(pin["data_clocks"] for pin in outputs))
            else:
                self.domain[name] = "-"

    # Sign-off's reading adds an input pin's unconditional internal power
    # group to its conditional ones, where the Liberty format and this
    # split take it for the states that no condition covers.
    def default_extra(self):
        grade = self.grade
        self.extra_clock = collections.Counter()
        self.extra_data = collections.Counter()
        for name, row in grade.instances.items():
            powers = self.library.input_power.get(row["cell"])
            if not powers:
                continue
            for pin, entries in powers.items():
                defaults = [entry for entry in entries if entry[0] is None]
                conditional = [entry for entry in entries if entry[0] is not None]
                if not defaults or not conditional or pin not in grade.pins[name]:
                    continue
                used = set().union(*(expression_pins(entry[0]) for entry in conditional))
                duty = {other: grade.activity(name, other)[1] for other in used}
                covered = min(1.0, sum(probability(entry[0], duty) for entry in conditional))
                slews = grade.pins[name][pin]
                energy = self.library.energy(defaults[0], slews["rise_slew_ns"], slews["fall_slew_ns"])
                rate = grade.activity(name, pin)[0]
                extra = rate * energy * 1e-12 * covered
                if pin == "CLK":
                    self.extra_clock[name] += extra
                else:
                    self.extra_data[name] += extra

    # Logic by the units of the endpoints that its outputs reach, each load
    # of a net weighted alike
    def endpoint_unit(self, instance, pin):
        if instance == "":
            bit = re.match(r"lane_word\[(\d+)\]", pin)
            if bit:
                return f"lane {int(bit.group(1)) // 20} 8b/10b and lane word"
            return "ring, configs and status" if pin.startswith("ring_") else "other"
        role = self.role[instance]
        if role == "register":
            if pin in ("RESET_B", "SCE"):
                return "resets and scan enable"
            if pin == "SCD":
                return "scan chain"
            return unit_of(instance)
        if role == "clock_gate":
            return "resets and scan enable" if pin == "SCE" else unit_of(instance)
        if role == "macro":
            return "write unit" if pin.startswith("A_") else "read pipeline"
        return None

    def logic_units(self):
        grade = self.grade
        self.units = {}
        sys.setrecursionlimit(100000)

        def shares(instance):
            if instance in self.units:
                return self.units[instance]
            self.units[instance] = {"other": 1.0}
            total = collections.Counter()
            count = 0
            for pin in grade.pins[instance].values():
                if pin["direction"] != "output":
                    continue
                for load, load_pin in grade.loads[pin["net"]]:
                    unit = self.endpoint_unit(load, load_pin)
                    if unit is None:
                        part = shares(load) if self.role.get(load) == "logic" else {"other": 1.0}
                    else:
                        part = {unit: 1.0}
                    for key, value in part.items():
                        total[key] += value
                    count += 1
            result = {key: value / count for key, value in total.items()} if count else {"other": 1.0}
            self.units[instance] = result
            return result

        for name, role in self.role.items():
            if role == "logic":
                shares(name)

    # The SRAM's clock-pin energy under each state of its enables, as the
    # power engines weigh it: the chance of the state from the duties of
    # the enables taken as independent
    def sram_model(self):
        grade = self.grade
        self.macros = {}
        for name, role in self.role.items():
            if role != "macro":
                continue
            ports = {}
            for port in ("A", "B"):
                clock = f"{port}_CLK"
                rate = grade.activity(name, clock)[0]
                domain = first_clock(grade.pins[name][clock]["clocks"])
                access_state = {f"{port}_MEN": 1, f"{port}_WEN": int(port == "A"), f"{port}_REN": int(port == "B")}
                idle = access = energy = 0.0
                for when, rise, fall in self.sram[clock]:
                    duty = {pin: grade.activity(name, pin)[1] for pin in expression_pins(when)}
                    chance = probability(when, duty)
                    power = rate * (rise + fall) / 2 * chance * 1e-12
                    if evaluate(when, access_state):
                        access += power
                        energy = rise + fall
                    else:
                        idle += power
                enable = grade.activity(name, f"{port}_MEN")
                select = grade.activity(name, f"{port}_{'WEN' if port == 'A' else 'REN'}")
                period = self.grade.lnk_period if domain == "lnk_clk" else grade.periods[domain]
                accesses = enable[1] * grade.workload_ns / period
                ports[port] = {
                    "domain": domain, "idle_w": idle, "access_w": access, "energy_pj": energy,
                    "enable": enable, "select": select, "accesses": accesses,
                    "bursts": enable[0] * grade.workload_ns * 1e-9 / 2,
                    "true_w": accesses * energy * 1e-12 / (grade.workload_ns * 1e-9),
                }
            self.macros[name] = ports

    def add(self, section, label, domain, split, extra=0.0):
        value = self.groups.setdefault((section, label, domain), [0.0, 0.0])
        value[0] += split
        value[1] += extra

    def assemble(self):
        grade = self.grade
        self.groups = {}
        self.tree = []
        for name, row in grade.instances.items():
            role = self.role[name]
            domain = self.domain[name]
            internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
            extra = self.extra_clock.get(name, 0.0) + self.extra_data.get(name, 0.0)
            self.add("leakage", "every cell and SRAM", "-", leakage)
            if role == "physical":
                self.add("logic", "ties and fill", "-", internal + switching, extra)
            elif role in ("tree", "clock_gate"):
                wire = pins = 0.0
                for pin in grade.pins[name].values():
                    if pin["direction"] == "output":
                        net = grade.nets[pin["net"]]
                        wire += net["wire_pf"]
                        pins += net["pin_pf"]
                share = wire / (wire + pins) if wire + pins > 0 else 0.0
                label = "tree cells" if role == "tree" else "clock gates"
                self.add("clock network", label, domain, internal, extra)
                self.add("clock network", "clock nets, wire", domain, switching * share)
                self.add("clock network", "clock nets, sink pins", domain, switching * (1 - share))
                if role == "tree":
                    self.tree.append((name, row["cell"], domain, internal, switching, leakage, share))
            elif role == "register":
                unit = unit_of(name)
                clock_part = row["clock_internal_w"]
                clock_extra = self.extra_clock.get(name, 0.0)
                data_extra = self.extra_data.get(name, 0.0)
                self.add("clock network", "register clock pins", domain, clock_part, clock_extra)
                self.add("registers", unit, domain, internal - clock_part + switching, data_extra)
            elif role == "macro":
                port_a = row["port_a_internal_w"]
                ports = self.macros[name]
                for port, part in (("A", port_a), ("B", internal - port_a)):
                    model = ports[port]
                    self.add("clock network", "SRAM clock pins, no access", model["domain"], model["idle_w"])
                    label = "SRAM writes, port A" if port == "A" else "SRAM reads, port B"
                    self.add("SRAM", label, model["domain"], part - model["idle_w"]
                             + (switching if port == "B" else 0.0))
            else:
                for unit, share in self.units[name].items():
                    self.add("logic", unit, domain, (internal + switching) * share, extra * share)

    def totals(self):
        split = sum(value[0] for value in self.groups.values())
        extra = sum(value[1] for value in self.groups.values())
        return split, extra


def sram_clock_states(path):
    """Each clock pin's internal power states of the SRAM: when, rise, fall"""
    cell = read_liberty(path).groups[0].find("cell")[0]
    pins = pin_groups(cell)
    states = {}
    for clock in ("A_CLK", "B_CLK"):
        entries = []
        for power in pins[clock].find("internal_power"):
            rise = table_value(power.find("rise_power")[0], 0.0)
            fall = table_value(power.find("fall_power")[0], 0.0)
            entries.append((parse_expression(power.attrs["when"]), rise, fall))
        states[clock] = entries
    return states


# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

def tree_levels(split):
    """Depth of each tree cell and clock gate below its clock port, and the registers that it clocks"""
    grade = split.grade
    level = {}

    def parent(name):
        for pin in grade.pins[name].values():
            if pin["direction"] == "input" and pin["clocks"]:
                return grade.driver.get(pin["net"], (None, None))[0]
        return None

    def depth(name):
        if name not in level:
            above = parent(name)
            level[name] = 1 + (depth(above) if above and split.role.get(above) in ("tree", "clock_gate") else 0)
        return level[name]

    sinks = {}

    def below(name):
        if name in sinks:
            return sinks[name]
        found = set()
        for pin in grade.pins[name].values():
            if pin["direction"] != "output":
                continue
            for load, load_pin in grade.loads[pin["net"]]:
                if split.role.get(load) in ("tree", "clock_gate"):
                    found |= below(load)
                elif load:
                    found.add(load)
        sinks[name] = frozenset(found)
        return sinks[name]

    for name, role in split.role.items():
        if role in ("tree", "clock_gate"):
            depth(name)
            below(name)
    return level, sinks


# ----------------------------------------------------------------------
# Enables
# ----------------------------------------------------------------------

def observable(function, pin, fixed, inputs):
    """Whether a change at pin can reach the output with the fixed inputs held"""
    free = [name for name in inputs if name != pin and name not in fixed]
    for bits in range(1 << len(free)):
        values = dict(fixed)
        values.update({name: (bits >> index) & 1 for index, name in enumerate(free)})
        values[pin] = 0
        low = evaluate(function, values)
        values[pin] = 1
        if evaluate(function, values) != low:
            return True
    return False


def feedback(split, flop):
    """The cells from a register's Q back to its D, the chance that they hold Q,
    and the power of those that serve this register alone"""
    grade = split.grade
    pins = grade.pins[flop]
    if "Q" not in pins or "D" not in pins:
        return None
    q_net = pins["Q"]["net"]
    frontier = [(pins["D"]["net"], [])]
    path = None
    for _ in range(4):
        following = []
        for net, downstream in frontier:
            cell_name = grade.driver.get(net, ("", ""))[0]
            if split.role.get(cell_name) != "logic":
                continue
            for pin, row in grade.pins[cell_name].items():
                if row["direction"] != "input":
                    continue
                step = [(cell_name, pin)] + downstream
                if row["net"] == q_net:
                    path = step
                    break
                following.append((row["net"], step))
            if path:
                break
        if path:
            break
        frontier = following
    if not path:
        return None
    hold = 1.0
    removed = 0.0
    for position, (cell_name, pin) in enumerate(path):
        cell = grade.instances[cell_name]["cell"]
        functions = split.library.functions.get(cell)
        if not functions or len(functions) != 1:
            return None
        function = next(iter(functions.values()))
        inputs = split.library.inputs[cell]
        for other in inputs:
            if other == pin:
                continue
            passes = [value for value in (0, 1) if observable(function, pin, {other: value}, inputs)]
            if len(passes) == 1:
                duty = grade.activity(cell_name, other)[1]
                hold *= duty if passes[0] else 1 - duty
        output = next(row for row in grade.pins[cell_name].values() if row["direction"] == "output")
        following = path[position + 1][0] if position + 1 < len(path) else flop
        if all(load == following for load, _ in grade.loads[output["net"]]):
            row = grade.instances[cell_name]
            removed += row["internal_w"] + row["switching_w"]
    return hold, removed


# ----------------------------------------------------------------------
# Levers
# ----------------------------------------------------------------------

SUPPLY_V = 1.2


class Context:
    """What every lever of one grade reads"""

    def __init__(self, split):
        self.split = split
        self.grade = split.grade
        self.level, self.sinks = tree_levels(split)
        self.roots = {domain: self.grade.activity("", domain)[0] for domain in DOMAINS}
        self.feedback = {}
        gates = collections.defaultdict(list)
        for name, role in split.role.items():
            if role == "clock_gate":
                gates[split.domain[name]].append(name)
        self.gate_energy = {}
        for domain, names in gates.items():
            energies = [self.grade.instances[name]["internal_w"] / self.grade.activity(name, "CLK")[0]
                        for name in names if self.grade.activity(name, "CLK")[0] > 0]
            self.gate_energy[domain] = sum(energies) / len(energies)
        self.leaf_wire = {}
        for domain in DOMAINS:
            wires = sorted(self.grade.nets[pin["net"]]["wire_pf"]
                           for name, role in split.role.items() if role == "tree" and split.domain[name] == domain
                           for pin in self.grade.pins[name].values() if pin["direction"] == "output")
            self.leaf_wire[domain] = wires[len(wires) // 2] if wires else 0.0

    def hold(self, flop):
        if flop not in self.feedback:
            self.feedback[flop] = feedback(self.split, flop)
        return self.feedback[flop]

    def clock_pin(self, flop):
        row = self.grade.instances[flop]
        return row["clock_internal_w"] + self.split.extra_clock.get(flop, 0.0)

    def gate(self, flops, gates, load=None):
        """Saving of clock gates on a register group, in sign-off's reading

        load is the share of time in which the group must be clocked; without
        it, each register's own enable, read from its hold path, gives it."""
        grade = self.grade
        domain = self.split.domain[flops[0]]
        root = self.roots[domain]
        rates = [grade.activity(flop, "CLK")[0] / root for flop in flops]
        running = sum(rates) / len(rates)
        removed = 0.0
        if load is None:
            loads = []
            for flop in flops:
                found = self.hold(flop)
                if found:
                    loads.append(1.0 - found[0])
                    removed += found[1]
                else:
                    loads.append(1.0)
            load = sum(loads) / len(loads)
        closed = max(0.0, min(1.0, 1.0 - load / running)) if running > 0 else 0.0
        clock_pins = sum(self.clock_pin(flop) for flop in flops)
        members = set(flops)
        subtree = sum(grade.instances[name]["internal_w"] + grade.instances[name]["switching_w"]
                      for name, sinks in self.sinks.items()
                      if self.split.role[name] == "tree" and sinks and sinks <= members)
        rate_in = running * root
        gate_cell = self.gate_energy.get(domain, 0.0) * rate_in
        pin_cap = self.split.library.capacitance["sg13g2_slgcp_1"]["CLK"]
        wire = 0.5 * (pin_cap + self.leaf_wire[domain]) * 1e-12 * SUPPLY_V ** 2 * rate_in
        cost = gates * (gate_cell + wire)
        saving = (clock_pins + subtree) * closed + removed - cost
        own_pins = sum(grade.instances[flop]["clock_internal_w"] for flop in flops)
        own_saving = (own_pins + subtree) * closed + removed - cost
        return {"flops": len(flops), "gates": gates, "running": running, "load": load, "closed": closed,
                "clock_pins": clock_pins, "subtree": subtree, "removed": removed, "cost": cost,
                "saving": saving, "own_saving": own_saving, "domains": {domain}}


def lever_groups(split):
    """Register groups of each candidate, by the gate that each would take"""
    names = [name for name, role in split.role.items() if role == "register"]

    def matching(pattern):
        return sorted(name for name in names if re.match(pattern, name))

    def lanes(pattern):
        return [matching(rf"u_lnk_datapath\.g_lane\[{lane}\]\.u_lane\.{pattern}") for lane in range(8)]

    # The store's bits are store[k][b] in release 2.1 and store[8k+b] once
    # the store is a packed array
    def fifo_entry(lane, entry):
        found = []
        for name in names:
            match = re.match(rf"u_lnk_datapath\.g_lane\[{lane}\]\.u_lane\.u_fifo\.store\[(\d+)\](\[\d+\])?", name)
            if match and (int(match.group(1)) if match.group(2) else int(match.group(1)) // 8) == entry:
                found.append(name)
        return sorted(found)

    fifo_entries = [fifo_entry(lane, entry) for lane in range(8) for entry in range(8)]
    fifo_pairs = [fifo_entries[index] + fifo_entries[index + 1] for index in range(0, len(fifo_entries), 2)]
    return {
        "parity_a": lanes(r"parity_a\["),
        "parity_b": lanes(r"parity_b\["),
        "fifo_entry": fifo_entries,
        "fifo_pair": fifo_pairs,
        "remainder": lanes(r"u_code_a\.remainder\[") + lanes(r"u_code_b\.remainder\["),
        "capture": [matching(rf"u_buffer\.capture_bank{bank}_slice") for bank in range(2)],
        "pack": [matching(r"u_lnk_datapath\.u_pack\.pack_bytes\[")],
        "frame": [matching(r"u_lnk_datapath\.u_frame\.frame_bytes\[")],
        "crc": [matching(r"u_lnk_datapath\.u_frame\.crc\[")],
        "header": [matching(r"u_lnk_datapath\.u_frame\.header_")],
        "in_data": [matching(r"u_write_unit\.in_data\[")],
        "sram_data": [matching(r"u_write_unit\.sram_data\[")],
        "ring": [matching(pattern) for pattern in (r"u_lnk_config\.shadow\[", r"u_pix_config\.shadow\[",
                                                   r"u_lnk_status\.hold\[", r"u_pix_status\.hold\[")],
        "spares": [matching(r"spare_\d+_flop_")],
    }


def levers(split):
    """Each candidate's expected saving at this grade, with its parts"""
    context = Context(split)
    grade = split.grade
    groups = lever_groups(split)
    for key, sets in groups.items():
        if not all(sets):
            raise BudgetError(f"lever {key}: a register group matched nothing")

    def summed(results):
        total = {"flops": 0, "gates": 0, "clock_pins": 0.0, "subtree": 0.0, "removed": 0.0, "cost": 0.0,
                 "saving": 0.0, "own_saving": 0.0}
        for result in results:
            for key in total:
                total[key] += result[key]
        weights = [result["flops"] for result in results]
        for key in ("running", "load", "closed"):
            total[key] = sum(result[key] * weight for result, weight in zip(results, weights)) / sum(weights)
        total["domains"] = set().union(*(result["domains"] for result in results))
        return total

    found = {}
    for key in ("parity_a", "parity_b", "fifo_entry", "remainder", "pack", "frame", "crc", "header", "ring"):
        found[key] = summed([context.gate(flops, 1) for flops in groups[key]])
    found["fifo_pair"] = summed([context.gate(flops, 1) for flops in groups["fifo_pair"]])

    # A bank's capture registers need a clock only after a read of that
    # bank, which its SRAMs' B_MEN shows one cycle ahead.
    capture = []
    for bank, flops in enumerate(groups["capture"]):
        enables = [grade.activity(f"u_buffer.u_bank{bank}_slice{slice_}.u_sram", "B_MEN")[1] for slice_ in range(3)]
        capture.append(context.gate(flops, 1, load=max(enables)))
    found["capture"] = summed(capture)

    found["in_data"] = summed([context.gate(groups["in_data"][0], 1,
                                            load=grade.activity("", "pix_valid")[1])])
    gate_enable = grade.activity("u_write_unit.u_write_gate.u_cell", "GATE")[1]
    found["sram_data"] = summed([context.gate(groups["sram_data"][0], 1, load=gate_enable)])

    # Spare flops taken off their leaf nets in metal: no gate, never clocked
    by_domain = collections.defaultdict(list)
    for flop in groups["spares"][0]:
        by_domain[split.domain[flop]].append(flop)
    found["spares"] = summed([context.gate(flops, 0, load=0.0) for flops in by_domain.values()])

    # Cells over x2 drive outside the clock trees, the pool that a
    # downsizing would take from
    pool = 0.0
    pool_count = 0
    for name, role in split.role.items():
        strength = re.search(r"_(\d+)$", grade.instances[name]["cell"])
        if role == "logic" and strength and int(strength.group(1)) > 2:
            row = grade.instances[name]
            pool += row["internal_w"] + row["switching_w"]
            pool_count += 1
    return found, context, {"pool_w": pool, "pool_cells": pool_count}


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

UNIT_ORDER = ("write unit", "buffer channels", "read pipeline", "framer and CRCs",
              "lanes, RS encoders and parity", "lanes, FIFO", "lanes, 8b/10b and lane word", "lanes, lane control",
              "ring, configs and status", "scan chain", "resets and scan enable", "spare cells", "other",
              "ties and fill")
CLOCK_ORDER = ("tree cells", "clock nets, wire", "clock nets, sink pins", "clock gates", "register clock pins",
               "SRAM clock pins, no access")
SECTIONS = (("clock network", CLOCK_ORDER), ("registers", UNIT_ORDER), ("logic", UNIT_ORDER),
            ("SRAM", ("SRAM writes, port A", "SRAM reads, port B")), ("leakage", ("every cell and SRAM",)))
LEVER_TEXT = {
    "parity_a": ("parity_a, a gate per lane", "loaded at block_end, in TAIL and in run A"),
    "parity_b": ("parity_b, a gate per lane", "loaded at block_end, in TAIL and in run B"),
    "fifo_pair": ("FIFO store, a gate per pair of entries", "written by the pair's write pointer"),
    "fifo_entry": ("FIFO store, a gate per entry", "alternative to the gate per pair"),
    "remainder": ("RS remainders, a gate per code", "loaded by a_load and b_load"),
    "capture": ("capture registers, a gate per bank", "bank read in the previous cycle (B_MEN)"),
    "pack": ("pack_bytes", "own enable"),
    "frame": ("frame_bytes", "own enable"),
    "crc": ("CRC-32 register crc", "own enable"),
    "header": ("header registers (header_crc, _line, _flags)", "own enable"),
    "in_data": ("write unit in_data", "pix_valid"),
    "sram_data": ("write unit sram_data", "already on u_write_gate (write_beat)"),
    "ring": ("config shadows and status holds", "own enables, a gate per register"),
    "spares": ("spare flops off their leaf nets (metal)", "never clocked"),
}


def mw(value):
    return value * 1e3


class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def add(self, text=""):
        self.lines.append(text)

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        line = f"{'pass' if ok else 'FAIL'}: {text}"
        print(line)
        self.add(line)

    def table(self, header, rows, widths):
        def line(cells):
            parts = []
            for cell, width in zip(cells, widths):
                parts.append(f"{cell:<{-width}}" if width < 0 else f"{cell:>{width}}")
            return "  ".join(parts).rstrip()
        self.add(line(header))
        for row in rows:
            self.add(line(row))


def section(report, number, title):
    report.add()
    heading = f"{number} {title}"
    report.add(heading)
    report.add("=" * len(heading))
    report.add()


def folded_groups(split):
    groups = collections.defaultdict(lambda: [0.0, 0.0])
    for (kind, label, domain), value in split.groups.items():
        key = (kind, folded(label), domain)
        groups[key][0] += value[0]
        groups[key][1] += value[1]
    return groups


def signoff_roles(grade, split):
    """Sign-off's own instance table against the split, by role"""
    path = os.path.join(grade.run, "power", "instances.tsv")
    if not os.path.isfile(path):
        return None
    roles = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for row in read_table(path, ("internal_w", "switching_w", "leakage_w")):
        name = row["instance"]
        if name not in split.role:
            raise BudgetError(f"{path}: {name} is not in the split")
        mine = grade.instances[name]
        role = split.role[name]
        roles[role][0] += grade.total(row)
        roles[role][1] += grade.total(mine)
        roles[role][2] += split.extra_clock.get(name, 0.0) + split.extra_data.get(name, 0.0)
    return roles


def report_totals(report, grades, splits, tolerance, explain):
    section(report, 1, "Totals against sign-off")
    report.add("The split is the layout tool's power of every instance at the typical corner, with the")
    report.add("workload's transitions and duty on every pin and port. Where an input pin has an internal power")
    report.add("group without a condition beside its conditional ones, sign-off's power engine adds that group")
    report.add("to the groups of the states that match, and the split takes it only for the states that no")
    report.add("condition covers. The default column is that addition, from the Liberty table at each pin's")
    report.add("slew, its transitions and the chance of the covered states. The budget below is given in")
    report.add("sign-off's reading, since the aim is set against sign-off's figure. The addition by cell is:")
    report.add()
    for grade, split in zip(grades, splits):
        by_cell = collections.Counter()
        for name, value in list(split.extra_clock.items()) + list(split.extra_data.items()):
            by_cell[grade.instances[name]["cell"].replace("sg13g2_", "")] += value
        clock = sum(split.extra_clock.values())
        report.add(f"  {grade.mhz:.0f} MHz: " + ", ".join(f"{cell} {mw(value):.3f}" for cell, value in by_cell.most_common()
                                                     if mw(value) >= 0.0005)
                   + f" mW; {mw(clock):.3f} mW of it on clock pins")
    report.add()
    rows = []
    for grade, split in zip(grades, splits):
        total, extra = split.totals()
        rows.append((f"{grade.mhz:.0f} MHz", f"{grade.signoff_mw:.3f}", f"{mw(total):.3f}", f"{mw(extra):.3f}",
                     f"{mw(total + extra):.3f}", f"{mw(total + extra) - grade.signoff_mw:+.3f}",
                     f"{(mw(total + extra) / grade.signoff_mw - 1) * 100:+.2f}%"))
    report.table(("grade", "sign-off", "split", "default", "split+default", "difference", "share"), rows,
                 (-8, 9, 9, 9, 14, 11, 8))
    report.add()
    for grade, split in zip(grades, splits):
        total, extra = split.totals()
        rows_sum = sum(grade.total(row) for row in grade.instances.values())
        report.check(abs(total - rows_sum) < 1e-9 * max(1.0, rows_sum),
                     f"{grade.mhz:.0f} MHz groups sum to {mw(total):.6f} mW, the split's instances to "
                     f"{mw(rows_sum):.6f} mW")
        report.check(not grade.unannotated,
                     f"{grade.mhz:.0f} MHz every connected pin and port has the workload's activity "
                     f"({len(grade.unannotated)} without)")
        plain = mw(total) / grade.signoff_mw - 1
        read = mw(total + extra) / grade.signoff_mw - 1
        if abs(plain) * 100 <= tolerance:
            report.check(True, f"{grade.mhz:.0f} MHz split {mw(total):.3f} mW within {tolerance:g}% of "
                               f"sign-off's {grade.signoff_mw:.3f} mW ({plain * 100:+.2f}%)")
        elif explain and abs(read) * 100 <= tolerance:
            report.check(True, f"{grade.mhz:.0f} MHz split {mw(total):.3f} mW is {plain * 100:+.2f}% from sign-off's "
                               f"{grade.signoff_mw:.3f} mW, explained: with the default groups "
                               f"{mw(total + extra):.3f} mW ({read * 100:+.2f}%)")
        else:
            report.check(False, f"{grade.mhz:.0f} MHz split {mw(total):.3f} mW is {plain * 100:+.2f}% from sign-off's "
                                f"{grade.signoff_mw:.3f} mW, over {tolerance:g}%"
                                + (f", and {read * 100:+.2f}% with the default groups" if explain else
                                   ", with no explanation taken"))
    report.add()
    for grade, split in zip(grades, splits):
        roles = signoff_roles(grade, split)
        if roles is None:
            report.add(f"Sign-off's instance table of {grade.run} is missing, so no role is compared.")
            continue
        report.add(f"At {grade.mhz:.0f} MHz sign-off's own instance table compares by role as follows (mW).")
        report.add()
        rows = []
        for role in ("register", "tree", "clock_gate", "logic", "macro", "physical"):
            signoff, mine, extra = roles[role]
            rows.append((role.replace("_", " "), f"{mw(signoff):.3f}", f"{mw(mine):.3f}", f"{mw(extra):.3f}",
                         f"{mw(signoff - mine - extra):+.3f}"))
        report.table(("role", "sign-off", "split", "default", "left"), rows, (-12, 9, 9, 9, 8))
        report.add()
    report.add("What is left, 0.2 mW on the registers and less on the logic, was not traced further. The SRAMs")
    report.add("agree, although the split reads the kit's typical SRAM view and sign-off its copy")
    report.add("power/macro0.lib, which differs from the kit's only in the timing type of A_DOUT and B_DOUT")
    report.add("(combinational for rising_edge).")


def report_groups(report, grades, splits):
    section(report, 2, "Groups")
    report.add("Each group is given at both grades in mW, as the split measured it and in sign-off's reading, with")
    report.add("the share that scales with lnk_clk: the reading's change between the grades over the change of")
    report.add(f"lnk_clk. Sign-off's own figures give ({grades[-1].signoff_mw:.2f} - {grades[0].signoff_mw:.2f}) mW / "
               f"{grades[-1].mhz - grades[0].mhz:.0f} MHz = "
               f"{(grades[-1].signoff_mw - grades[0].signoff_mw) / (grades[-1].mhz - grades[0].mhz) * 1e3:.1f} uW/MHz."
               if len(grades) > 1 else "A single grade is given, so no scaling is shown.")
    report.add("Registers hold their internal power other than the clock pin's and the power of their Q nets.")
    report.add("Logic is shared out to units by the endpoints that each cell's loads reach. The s-o columns")
    report.add("are sign-off's reading.")
    report.add()
    folded_by_grade = [folded_groups(split) for split in splits]
    header = ["group", "domain"]
    widths = [-34, -8]
    for grade in grades:
        header += [f"{grade.mhz:.0f} split", f"{grade.mhz:.0f} s-o"]
        widths += [10, 9]
    if len(grades) > 1:
        header.append("uW/MHz")
        widths.append(7)
    totals = [[0.0, 0.0] for _ in grades]
    for kind, labels in SECTIONS:
        report.add(kind)
        rows = []
        kind_totals = [[0.0, 0.0] for _ in grades]
        keys = sorted({key[1:] for groups in folded_by_grade for key in groups if key[0] == kind},
                      key=lambda key: (labels.index(key[0]) if key[0] in labels else len(labels), key[1]))
        for label, domain in keys:
            values = [groups.get((kind, label, domain), [0.0, 0.0]) for groups in folded_by_grade]
            if all(abs(value[0]) + abs(value[1]) < 5e-7 for value in values):
                continue
            row = [f"  {label}", domain]
            for index, value in enumerate(values):
                row += [f"{mw(value[0]):.3f}", f"{mw(value[0] + value[1]):.3f}"]
                kind_totals[index][0] += value[0]
                kind_totals[index][1] += value[0] + value[1]
            if len(grades) > 1:
                change = (values[-1][0] + values[-1][1]) - (values[0][0] + values[0][1])
                row.append(f"{change * 1e6 / (grades[-1].mhz - grades[0].mhz):.1f}")
            rows.append(row)
        report.table(header, rows, widths)
        row = [f"  {kind}, total", ""]
        for index, value in enumerate(kind_totals):
            row += [f"{mw(value[0]):.3f}", f"{mw(value[1]):.3f}"]
            totals[index][0] += value[0]
            totals[index][1] += value[1]
        if len(grades) > 1:
            row.append(f"{(kind_totals[-1][1] - kind_totals[0][1]) * 1e6 / (grades[-1].mhz - grades[0].mhz):.1f}")
        report.table([""] * len(header), [row], widths)
        report.add()
    row = ["block", ""]
    for value in totals:
        row += [f"{mw(value[0]):.3f}", f"{mw(value[1]):.3f}"]
    if len(grades) > 1:
        row.append(f"{(totals[-1][1] - totals[0][1]) * 1e6 / (grades[-1].mhz - grades[0].mhz):.1f}")
    report.table(header, [row], widths)
    if len(grades) > 1:
        span = grades[-1].mhz - grades[0].mhz
        slope = (totals[-1][1] - totals[0][1]) / span
        signoff_slope = (grades[-1].signoff_mw - grades[0].signoff_mw) * 1e-3 / span
        clock_slope = sum((folded_by_grade[-1].get(key, [0, 0])[0] + folded_by_grade[-1].get(key, [0, 0])[1]
                           - value[0] - value[1]) for key, value in folded_by_grade[0].items()
                          if key[0] == "clock network") / span
        report.add()
        report.add(f"The groups scale by {slope * 1e6:.1f} uW/MHz against sign-off's {signoff_slope * 1e6:.1f}, "
                   f"so {mw(slope * grades[0].mhz):.2f} mW of the {grades[0].mhz:.0f} MHz total")
        report.add(f"follows lnk_clk. The clock network alone scales by {clock_slope * 1e6:.1f} uW/MHz "
                   f"({mw(clock_slope * grades[0].mhz):.2f} mW at {grades[0].mhz:.0f} MHz), more")
        report.add("than the whole, because the SRAM reads fall as the period shortens, in the engines' model only")
        report.add(f"(section 4). The pix_clk groups move by about 1% because the {grades[-1].mhz:.0f} MHz run is "
                   f"{grades[0].workload_ns - grades[-1].workload_ns:.0f} ns")
        report.add("shorter with the same lines.")

    report.add()
    report.add("The register clock pins by unit, in sign-off's reading (mW), are the base of the gating levers.")
    report.add()
    rows = []
    pins_by_grade = []
    for grade, split in zip(grades, splits):
        pins = collections.Counter()
        for name, role in split.role.items():
            if role == "register":
                pins[(folded(unit_of(name)), split.domain[name])] += (grade.instances[name]["clock_internal_w"]
                                                                      + split.extra_clock.get(name, 0.0))
        pins_by_grade.append(pins)
    for key in sorted(set().union(*pins_by_grade), key=lambda key: (UNIT_ORDER.index(key[0]), key[1])):
        counts = sum(1 for name, role in splits[0].role.items()
                     if role == "register" and (folded(unit_of(name)), splits[0].domain[name]) == key)
        rows.append([key[0], key[1], str(counts)] + [f"{mw(pins[key]):.3f}" for pins in pins_by_grade])
    report.table(["unit", "domain", "flops"] + [f"{grade.mhz:.0f} MHz" for grade in grades], rows,
                 [-32, -8, 6] + [8] * len(grades))

    report.add()
    report.add(f"Each lane at {grades[0].mhz:.0f} MHz in sign-off's reading (mW): its registers, their clock pins and its logic.")
    report.add()
    parts = [part for _, part in LANE_PARTS]
    rows = []
    split = splits[0]
    for lane in range(8):
        row = [f"lane {lane}"]
        lane_total = 0.0
        for part in parts:
            unit = f"lane {lane} {part}"
            value = sum(sum(v) for (kind, label, _), v in split.groups.items()
                        if label == unit and kind in ("registers", "logic"))
            value += sum(grades[0].instances[name]["clock_internal_w"] + split.extra_clock.get(name, 0.0)
                         for name, role in split.role.items() if role == "register" and unit_of(name) == unit)
            lane_total += value
            row.append(f"{mw(value):.3f}")
        row.append(f"{mw(lane_total):.3f}")
        rows.append(row)
    report.table(["lane", "RS", "FIFO", "8b/10b", "control", "total"], rows, (-7, 8, 8, 8, 8, 8))


def report_tree(report, grades, contexts):
    section(report, 3, "Clock trees")
    report.add("Each tree by its depth below the clock port, with the cells of that level, their internal power")
    report.add("and the switching of the nets that they drive, split into wire and sink pins by the nets'")
    report.add(f"capacitances (mW at {grades[0].mhz:.0f} MHz, and the level's total at each grade). Loads is the mean number")
    report.add("of pins on a cell's output net. Clock gates stand at their level, and the delay cells of the")
    report.add("capture and SRAM read clocks are the buffers of the deepest levels.")
    report.add()
    for domain in DOMAINS:
        levels = collections.defaultdict(lambda: {"cells": collections.Counter(), "parts": [], "wire_pf": 0.0,
                                                  "loads": 0})
        for index, context in enumerate(contexts):
            split = context.split
            for name, level in context.level.items():
                if split.domain[name] != domain:
                    continue
                row = context.grade.instances[name]
                entry = levels[level]
                outputs = [pin for pin in context.grade.pins[name].values() if pin["direction"] == "output"]
                wire = sum(context.grade.nets[pin["net"]]["wire_pf"] for pin in outputs)
                pins = sum(context.grade.nets[pin["net"]]["pin_pf"] for pin in outputs)
                share = wire / (wire + pins) if wire + pins else 0.0
                if index == 0:
                    entry["cells"][row["cell"].replace("sg13g2_", "")] += 1
                    entry["wire_pf"] += wire
                    entry["loads"] += sum(len(context.grade.loads[pin["net"]]) for pin in outputs)
                while len(entry["parts"]) <= index:
                    entry["parts"].append([0.0, 0.0, 0.0])
                entry["parts"][index][0] += row["internal_w"]
                entry["parts"][index][1] += row["switching_w"] * share
                entry["parts"][index][2] += row["switching_w"] * (1 - share)
        if not levels:
            continue
        report.add(domain)
        rows = []
        for level in sorted(levels):
            entry = levels[level]
            first = entry["parts"][0]
            cells = ", ".join(f"{cell} {count}" for cell, count in sorted(entry["cells"].items()))
            loads = entry["loads"] / sum(entry["cells"].values())
            row = [str(level), cells, f"{loads:.1f}", f"{entry['wire_pf']:.3f}", f"{mw(first[0]):.3f}",
                   f"{mw(first[1]):.3f}", f"{mw(first[2]):.3f}"] + [f"{mw(sum(part)):.3f}" for part in entry["parts"]]
            rows.append(row)
        report.table(["level", "cells", "loads", "wire pF", "internal", "wire", "pins"]
                     + [f"{grade.mhz:.0f} MHz" for grade in grades], rows, [5, -46, 5, 8, 8, 7, 7] + [8] * len(grades))
        count = sum(sum(levels[level]["cells"].values()) for level in levels)
        wire = sum(levels[level]["wire_pf"] for level in levels)
        report.add(f"  {count} cells over {max(levels)} levels, {wire:.2f} pF of clock wire; by cell, with their nets:")
        sizes = collections.defaultdict(lambda: [0, [0.0] * len(contexts)])
        for index, context in enumerate(contexts):
            for name in context.level:
                if context.split.domain[name] != domain:
                    continue
                row = context.grade.instances[name]
                entry = sizes[row["cell"].replace("sg13g2_", "")]
                entry[0] += index == 0
                entry[1][index] += row["internal_w"] + row["switching_w"]
        rows = [["", cell, str(entry[0])] + [f"{mw(value):.3f}" for value in entry[1]]
                for cell, entry in sorted(sizes.items(), key=lambda item: -item[1][1][0])]
        report.table(["", "cell", "count"] + [f"{grade.mhz:.0f} MHz" for grade in grades], rows,
                     [1, -8, 5] + [8] * len(grades))
        report.add()


def report_sram(report, grades, splits):
    section(report, 4, "SRAM accesses")
    report.add("A first estimate took three writes of 42.3 pJ and three reads of 36.0 pJ for each of the")
    report.add("512 words of 12 lines, 1.44 uJ, and at least 9 mW over a run of at most 150 us. The accesses are")
    report.add("counted here from the activity of each SRAM's enables: the rising edges of A_MEN and B_MEN give")
    report.add("the bursts, and the time that each is high, over the clock's period, gives the accesses. Each")
    report.add("energy is the rise_power of the clock pin in the Liberty's state of an access (its fall_power is")
    report.add("0); the power engines weigh the state by the chance that its condition holds, taking the enables")
    report.add("as independent.")
    report.add()
    for grade, split in zip(grades, splits):
        rows = []
        accesses = {"A": 0.0, "B": 0.0}
        model = {"A": 0.0, "B": 0.0}
        liberty = {"A": 0.0, "B": 0.0}
        for name in sorted(split.macros):
            for port, part in split.macros[name].items():
                rows.append((name.replace("u_buffer.", "").replace(".u_sram", ""), port, part["domain"],
                             f"{part['bursts']:.2f}", f"{part['accesses']:.1f}", f"{part['enable'][1]:.4f}",
                             f"{part['select'][1]:.4f}", f"{part['energy_pj']:.4f}",
                             f"{mw(part['access_w']):.3f}", f"{mw(part['true_w']):.3f}"))
                accesses[port] += part["accesses"]
                model[port] += part["access_w"]
                liberty[port] += part["true_w"]
        report.add(f"{grade.mhz:.0f} MHz, run of {grade.workload_ns:.0f} ns (workload_ns), sign-off's macro_power_mw "
                   f"{grade.figures['macro_power_mw']:.3f}")
        report.table(("SRAM", "port", "clock", "bursts", "accesses", "MEN duty", "WEN/REN", "pJ each",
                      "engines", "Liberty"), rows, (-12, -4, -8, 7, 9, 9, 8, 8, 8, 8))
        seconds = grade.workload_ns * 1e-9
        energy = sum(part["accesses"] * part["energy_pj"] for ports in split.macros.values()
                     for part in ports.values()) * 1e-12
        tool = sum(grade.total(grade.instances[name]) for name in split.macros)
        report.add(f"  writes {accesses['A']:.0f} and reads {accesses['B']:.0f} in all, "
                   f"{accesses['A'] / 512 / 3:.2f} and {accesses['B'] / 512 / 3:.2f} lines of 512 words in three SRAMs; "
                   f"{energy * 1e6:.3f} uJ")
        report.add(f"  access power: engines' estimate {mw(model['A'] + model['B']):.3f} mW, at the Liberty's energy "
                   f"{mw(liberty['A'] + liberty['B']):.3f} mW; the split's SRAM instances {mw(tool):.3f} mW")
        clock_parts = sum(grade.instances[name]["clock_internal_w"] for name in split.macros)
        modelled = sum(part["access_w"] + part["idle_w"] for ports in split.macros.values() for part in ports.values())
        report.check(abs(modelled - clock_parts) <= 0.01 * clock_parts,
                     f"{grade.mhz:.0f} MHz the clock-pin states reproduce the split's SRAM clock pins "
                     f"({mw(modelled):.3f} against {mw(clock_parts):.3f} mW)")
        report.add()
    first = splits[0]
    part_a = next(iter(first.macros.values()))["A"]
    part_b = next(iter(first.macros.values()))["B"]
    true_block = []
    for grade, split in zip(grades, splits):
        model = sum(part["access_w"] for ports in split.macros.values() for part in ports.values())
        liberty = sum(part["true_w"] for ports in split.macros.values() for part in ports.values())
        true_block.append((grade, model, liberty))
    report.add(f"The workload ran {grades[0].workload_ns / 1000:.1f} us, not 150, and it wrote and read each of its lines once: each")
    same = all(part["enable"] == part["select"] for split in splits for ports in split.macros.values()
               for part in ports.values())
    report.add(f"bank's SRAMs saw {part_a['bursts']:.0f} bursts of {part_a['accesses'] / part_a['bursts']:.0f} writes and "
               f"{part_b['bursts']:.0f} of {part_b['accesses'] / part_b['bursts']:.0f} reads. A_WEN carries "
               + ("exactly" if same else "nearly") + " the toggles and duty of")
    report.add(f"A_MEN ({part_a['enable'][1]:.4f}), and B_REN those of B_MEN ({part_b['enable'][1]:.4f}), so a write's state holds "
               f"{part_a['enable'][1]:.3f} of the time, where the")
    report.add(f"engines count {part_a['enable'][1] * part_a['select'][1]:.3f}, and a read's {part_b['enable'][1]:.3f}, "
               f"where they count {part_b['enable'][1] * part_b['select'][1]:.3f}. Sign-off's SRAM figure is therefore an estimate")
    report.add("of the SRAM model, low by the duty of the enables, and it does not stand. At the Liberty's energy")
    report.add("the accesses alone take " + " and ".join(
        f"{mw(liberty):.2f} mW at {grade.mhz:.0f} MHz (engines {mw(model):.2f})" for grade, model, liberty in true_block)
        + ",")
    report.add("so by the Liberty's energy per access the block draws about " + " and ".join(
        f"{mw(liberty - model):.1f} mW" for _, model, liberty in true_block) + " more than")
    report.add("sign-off reports at the two grades. At 140 MHz the engines' figure falls although the reads are")
    report.add("the same, because the read duty falls with the period and the engines square it.")


def widest_level(context, domain="lnk_clk"):
    levels = collections.defaultdict(list)
    for name, level in context.level.items():
        if context.split.domain[name] == domain and context.split.role[name] == "tree":
            levels[level].append(name)
    names = max(levels.values(), key=len)
    grade = context.grade
    loads = sum(len(grade.loads[pin["net"]]) for name in names for pin in grade.pins[name].values()
                if pin["direction"] == "output")
    cells = collections.Counter(grade.instances[name]["cell"].replace("sg13g2_", "") for name in names)
    return {"cells": len(names), "loads": loads / len(names),
            "names": ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())),
            "power": sum(grade.total(grade.instances[name]) for name in names)}


def report_levers(report, grades, found_by_grade, pools, leaves):
    section(report, 5, "Levers")
    report.add("Each candidate's saving is given in sign-off's reading at both grades (mW), with its parts at")
    report.add(f"{grades[0].mhz:.0f} MHz. A gate saves its registers' clock-pin power, and that of the tree cells whose every")
    report.add("sink it takes, for the share of the current clock edges in which it would stay closed, plus the")
    report.add("power of the hold multiplexers that it makes redundant, less its own cell and input wire. The")
    report.add("share that must stay clocked is read from the activity: the hold path from each register's Q to")
    report.add("its D gives the chance that the path holds, from the duties of its select pins, and otherwise the")
    report.add("named enable's duty is taken. The gate's own cost is the mean internal power per clock edge of")
    report.add("the domain's present clock gates at the new gate's clock, and its input pin and a median leaf")
    report.add("net of wire. In the table, clocked is the share of the root clock's edges that reach the")
    report.add("registers today, needed the share of time in which they must be clocked, closed the share of")
    report.add("today's edges that the gates would take away, pins the registers' clock pins, tree the tree")
    report.add("cells below the gates, holds the hold cells dropped and cost the gates' own power.")
    report.add()
    first = found_by_grade[0]
    order = sorted(first, key=lambda key: -first[key]["saving"])
    best_fifo = max(("fifo_pair", "fifo_entry"), key=lambda key: first[key]["saving"])
    rows = []
    sums = [0.0] * len(grades)
    own_sum = 0.0
    for key in order:
        result = first[key]
        counted = not key.startswith("fifo_") or key == best_fifo
        name, enable = LEVER_TEXT[key]
        savings = [found[key]["saving"] for found in found_by_grade]
        if counted:
            for index, saving in enumerate(savings):
                sums[index] += max(0.0, saving)
            own_sum += max(0.0, result["own_saving"])
        rows.append([name + ("" if counted else " (alt.)"), str(result["gates"]), str(result["flops"]),
                     f"{result['running']:.3f}", f"{result['load']:.3f}", f"{result['closed']:.3f}",
                     f"{mw(result['clock_pins']):.3f}", f"{mw(result['subtree']):.3f}", f"{mw(result['removed']):.3f}",
                     f"{mw(result['cost']):.3f}"] + [f"{mw(saving):.3f}" for saving in savings])
    report.table(["lever", "gates", "flops", "clocked", "needed", "closed", "pins", "tree", "holds", "cost"]
                 + [f"{grade.mhz:.0f} MHz" for grade in grades], rows,
                 [-46, 5, 5, 7, 6, 6, 6, 6, 6, 6] + [7] * len(grades))
    report.add()
    report.add("The enables that each gate would take are, in order:")
    for key in order:
        name, enable = LEVER_TEXT[key]
        report.add(f"  {name}: {enable}")
    report.add()
    aim = grades[0].signoff_mw * AIM_SHARE
    report.add(f"The levers sum to " + " and ".join(f"{mw(value):.2f} mW at {grade.mhz:.0f} MHz"
                                                 for value, grade in zip(sums, grades))
               + f", counting the better FIFO gate only,")
    report.add(f"against the aim of {aim:.2f} mW at {grades[0].mhz:.0f} MHz (5% below {grades[0].signoff_mw:.2f} mW, "
               f"{grades[0].signoff_mw - aim:.2f} mW). In the")
    report.add(f"split's own reading, where a flop's clock pin draws about half of sign-off's figure, they sum to "
               f"{mw(own_sum):.2f} mW at {grades[0].mhz:.0f} MHz.")
    report.add()
    report.add("Measured: every power figure above (the clock pins alone with the other pins held, the tree cells")
    report.add("and the hold cells), and the duties. Estimated: the share that a gate would stay closed (hold")
    report.add("paths read with their selects taken as independent), the hold cells that synthesis would drop, and")
    report.add("the cost of each new gate and its wire.")
    report.add()
    pool = pools[0]
    leaf = leaves[0]
    report.add(f"Not estimated: a tree rebuilt with fewer or smaller buffers. Its power by level is in section 3;")
    report.add(f"the widest level of lnk_clk holds {leaf['cells']} buffers ({leaf['names']}) with {leaf['loads']:.1f} loads "
               f"each, which draw")
    report.add(f"{mw(leaf['power']):.2f} mW at {grades[0].mhz:.0f} MHz with the nets that they drive. Also not estimated")
    report.add(f"is the downsizing of cells with timing slack, since no slack is read here. The pool that a")
    report.add(f"downsizing would take from, the {pool['pool_cells']} logic cells over x2 drive outside the trees, draws "
               f"{mw(pool['pool_w']):.3f} mW at {grades[0].mhz:.0f} MHz.")
    report.add()
    report.add("A saving in sign-off's reading holds as long as sign-off's engine counts the clock pins as it")
    report.add("does now. Not measured at all: glitches, since the activity comes from a gate simulation with no")
    report.add("delays; the SRAM's real access energy beyond its Liberty (section 4); and the corners other than")
    report.add("the typical one.")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("RUN", "SPLIT"),
                        help="a sign-off run folder and the split of its workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="agreement with sign-off, percent")
    parser.add_argument("--no-explain", action="store_true",
                        help="judge the split's total alone against sign-off's")
    parser.add_argument("--cell-lib", default=os.path.join(os.environ.get("FLOW_HOME", ""), CELL_LIB))
    parser.add_argument("--sram-lib", default=os.path.join(os.environ.get("PDK_ROOT", ""), SRAM_LIB))
    arguments = parser.parse_args()

    report = Report()
    try:
        library = Library(arguments.cell_lib)
        sram = sram_clock_states(arguments.sram_lib)
        grades = sorted((Grade(run, split) for run, split in arguments.grade), key=lambda grade: grade.mhz)
        if len({grade.def_sha for grade in grades}) != 1:
            raise BudgetError("the runs judged different layouts")
        splits = [Split(grade, library, sram) for grade in grades]
        results = [levers(split) for split in splits]
    except (BudgetError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1

    report.add(f"# {arguments.out}    generated by checks/power_budget.py, do not edit")
    report.add("#")
    report.add("# The final layout, at each grade's sign-off run and the split of its")
    report.add(f"# workload by checks/power_split.tcl, DEF sha256 {grades[0].def_sha}:")
    for grade in grades:
        report.add(f"#   {grade.mhz:.0f} MHz  {grade.run}  split {grade.split}")
    runs = " ".join(grade.run for grade in grades)
    report.add(f"# Regenerate with make power-budget POWER_RUNS=\"{runs}\" POWER_LIST={arguments.out}")

    report_totals(report, grades, splits, arguments.tolerance, not arguments.no_explain)
    report_groups(report, grades, splits)
    report_tree(report, grades, [context for _, context, _ in results])
    report_sram(report, grades, splits)
    report_levers(report, grades, [found for found, _, _ in results], [pool for _, _, pool in results],
                  [widest_level(context) for _, context, _ in results])

    report.add()
    report.add(f"{report.passed} passed, {report.failed} failed")
    with open(arguments.out, "w") as file:
        file.write("\n".join(report.lines) + "\n")
    print(f"wrote {arguments.out}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
