#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_crossings.py    Reset-domain crossings of a netlist against the table
# ----------------------------------------------------------------------

import argparse
import itertools
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
]

CLOCKS = ["pix_clk", "lnk_clk", "ring_clk", "scan_clk"]
RESET_PORTS = ["ring_rst_n", "pix_rst_n", "lnk_rst_n"]
SCAN_CONTROL = "scan_mode"

# Case analysis of each mode, as the constraints set it
MODES = {
    "functional": {"scan_mode": 0, "scan_en": 0},
    "shift":      {"scan_mode": 1, "scan_en": 1},
}

SECTION = "Reset-domain crossings"
COLUMNS = ["Reset", "From", "To", "Clocks", "Pins", "Kind", "Reason"]
KINDS = {"synchronizer", "timed", "held", "unused", "reset", "outcome", "static", "stated outcome", "open"}
# Kinds that list a crossing that is not safe. Their endpoints are printed on
# their own and never counted with the safe ones.
UNSAFE = ["stated outcome", "open"]
RTL_ONLY = "RTL-only"
PIN_CLASSES = ["data", "enable", "reset", "clock"]
GROUP_DEPTH = 2


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    \s+ | \\\n | /\*.*?\*/ | //[^\n]*
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){}:;,"]+)
  | (?P<symbol>[(){}:;,])
""", re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def liberty_groups(path):
    with open(path) as source:
        text = source.read()
    items = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: unreadable Liberty text at offset {position}")
        position = match.end()
        if match.lastgroup == "string":
            items.append(match.group("string")[1:-1])
        elif match.lastgroup:
            items.append(match.group(match.lastgroup))

    top = Group("file", [])
    stack = [top]
    index = 0
    while index < len(items):
        item = items[index]
        if item == "}":
            stack.pop()
            index += 1
            continue
        if item == ";":
            index += 1
            continue
        following = items[index + 1] if index + 1 < len(items) else ""
        if following == ":":
            value = items[index + 2]
            stack[-1].attributes[item] = value
            index += 3
        elif following == "(":
            close = items.index(")", index)
            args = [word for word in items[index + 2:close] if word != ","]
            index = close + 1
            if index < len(items) and items[index] == "{":
                group = Group(item, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            raise CheckError(f"{path}: unexpected Liberty word {item!r}")
    return top


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.functions = {}
        self.sequential = False
        self.clock_pins = set()
        self.sampled = {}
        self.async_pins = {}
        self.next_state = None
        self.gate_out = None
        self.gate_clock = None
        self.gate_test = None


def pin_timing(pin):
    """(related pin, timing type) of every timing arc under a pin or bus"""
    arcs = []
    for timing in pin.walk("timing"):
        arcs.append((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational")))
    return arcs


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in liberty_groups(path).find("library"):
            for group in library.find("cell"):
                cell = Cell(group.args[0])
                pins = group.find("pin") + group.find("bus")
                for pin in pins:
                    name = pin.args[0]
                    direction = pin.attributes.get("direction", "")
                    if direction == "output":
                        cell.outputs.add(name)
                        if "function" in pin.attributes:
                            cell.functions[name] = pin.attributes["function"]
                    elif direction != "input":
                        continue
                    if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                        cell.clock_pins.add(name)
                    if pin.attributes.get("clock_gate_clock_pin") == "true":
                        cell.gate_clock = name
                    if pin.attributes.get("clock_gate_out_pin") == "true":
                        cell.gate_out = name
                    if pin.attributes.get("clock_gate_test_pin") == "true":
                        cell.gate_test = name
                    for related, kind in pin_timing(pin):
                        if direction == "input" and re.match(r"(setup|hold)_", kind):
                            cell.sampled[name] = related
                        elif direction == "input" and re.match(r"(recovery|removal)_", kind):
                            cell.async_pins[name] = related
                        elif direction == "output" and kind in ("rising_edge", "falling_edge"):
                            cell.sequential = True
                for ff in group.find("ff") + group.find("latch"):
                    cell.sequential = True
                    cell.next_state = ff.attributes.get("next_state") or ff.attributes.get("data_in")
                    for key in ("clear", "preset"):
                        if key in ff.attributes:
                            for pin_name in re.findall(r"[A-Za-z_]\w*", ff.attributes[key]):
                                cell.async_pins.setdefault(pin_name, "")
                if group.find("statetable"):
                    cell.sequential = True
                if cell.sequential:
                    for name in cell.async_pins:
                        cell.sampled.pop(name, None)
                cells.setdefault(cell.name, cell)
    if not cells:
        raise CheckError("no cell read from the Liberty files")
    return cells


# ----------------------------------------------------------------------
# Boolean functions of Liberty
# ----------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<const>[01])|(?P<op>[!()*&+|^']))")


def compile_function(text):
    """Liberty function as a Python function of a dict of 0/1/None values"""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unreadable function {text!r}")
        position = match.end()
        items.append(match.group(match.lastgroup))
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        item = take()
        if item == "!":
            operand = primary()
            node = ("not", operand)
        elif item == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif item in ("0", "1"):
            node = ("const", int(item))
        elif item and re.match(r"[A-Za-z_]", item):
            node = ("pin", item)
        else:
            raise CheckError(f"unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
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
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if index != len(items):
        raise CheckError(f"unreadable function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(pins_of(child) for child in node[1:] if isinstance(child, tuple)))


def sensitized(node, constants):
    """Pins of a function that can still change its value, others held"""
    free = sorted(pin for pin in pins_of(node) if constants.get(pin) is None)
    live = set()
    for pin in free:
        others = [other for other in free if other != pin]
        for values in itertools.product((0, 1), repeat=len(others)):
            assignment = dict(constants)
            assignment.update(zip(others, values))
            assignment[pin] = 0
            low = evaluate(node, assignment)
            assignment[pin] = 1
            if low != evaluate(node, assignment):
                live.add(pin)
                break
    return live


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\],;.:=\#])
""", re.X | re.S)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        with open(path) as source:
            text = source.read()
        self.parse(self.tokens(text))
        if not self.instances:
            raise CheckError(f"{path}: the netlist holds no instance")

    def tokens(self, text):
        items = []
        position = 0
        while position < len(text):
            match = NETLIST_TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{self.path}: unreadable netlist text at line {line}")
            position = match.end()
            if match.lastgroup == "escaped":
                items.append(("name", match.group("escaped")[1:]))
            elif match.lastgroup:
                items.append((match.lastgroup, match.group(match.lastgroup)))
        return items

    def parse(self, items):
        index = 0

        def peek():
            return items[index] if index < len(items) else ("end", "")

        def take(expected=None):
            nonlocal index
            item = peek()
            if expected is not None and item[1] != expected:
                raise CheckError(f"{self.path}: expected {expected!r}, found {item[1]!r}")
            index += 1
            return item[1]

        def span():
            if peek()[1] != "[":
                return None
            take("[")
            high = low = int(take())
            if peek()[1] == ":":
                take(":")
                low = int(take())
            take("]")
            return high, low

        def expand(name, bits):
            bits = bits or self.ranges.get(name)
            if bits is None:
                return [name]
            high, low = bits
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        def expression():
            kind, word = peek()
            if word == "{":
                take("{")
                nets = []
                while peek()[1] != "}":
                    nets += expression()
                    if peek()[1] == ",":
                        take(",")
                take("}")
                return nets
            if kind == "number":
                take()
                width, quote, value = word.partition("'")
                digits = re.sub(r"[^01xXzZ]", "", value[1:]) if value[:1] in "bB" else ""
                if quote and value[:1] not in "bB":
                    digits = bin(int(re.sub(r"[^0-9a-fA-F]", "", value[1:]) or "0",
                                     {"h": 16, "H": 16, "d": 10, "D": 10, "o": 8, "O": 8}[value[:1]]))[2:]
                size = int(width) if quote and width else max(len(digits), 1)
                return [f"constant:{digit}" for digit in digits.rjust(size, "0")[-size:]]
            if kind == "name":
                return expand(take(), span())
            raise CheckError(f"{self.path}: unexpected {word!r} in a connection")

        while peek()[0] != "end":
            word = take()
            if word == "module":
                if self.ports:
                    raise CheckError(f"{self.path}: more than one module")
                take()
                while take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                bits = span()
                while True:
                    name = take()
                    if bits is not None:
                        self.ranges[name] = bits
                    if word != "wire":
                        for net in expand(name, bits):
                            self.ports[net] = word
                            if word == "input":
                                self.driver[net] = ("port", net)
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: an assignment joins buses of unequal width")
                for target, source in zip(left, right):
                    self.add(f"assign:{target}", "assign", {"A": [source], "X": [target]})
            elif word == "endmodule":
                continue
            else:
                master = word
                if peek()[1] == "#":
                    raise CheckError(f"{self.path}: parameters on an instance of {master}")
                name = take()
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.add(name, master, pins)

    def add(self, name, master, pins):
        if master == "assign":
            outputs = {"X"}
        elif master in self.cells:
            outputs = self.cells[master].outputs
        else:
            raise CheckError(f"{self.path}: no Liberty cell {master} ({name})")
        self.instances[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith("constant:"):
                    continue
                if pin in outputs:
                    if net in self.driver:
                        raise CheckError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# ----------------------------------------------------------------------
# Names and groups
# ----------------------------------------------------------------------

def register_name(instance):
    """RTL register of a flop instance, whatever separator the flow used"""
    return instance.split("$", 1)[0].replace("/", ".")


def register_group(register):
    """Unit and sub-unit of a register, with generate indices folded"""
    base = re.sub(r"\[\d+\]$", "", register)
    if "." not in base:
        return base
    path = base.rsplit(".", 1)[0].split(".")[:GROUP_DEPTH]
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in path)


# ----------------------------------------------------------------------
# Mode analysis
# ----------------------------------------------------------------------

class Design:
    def __init__(self, netlist, mode):
        self.netlist = netlist
        self.cells = netlist.cells
        self.mode = mode
        self.case = MODES[mode]
        self.trees = {}
        self.constants = self.propagate()
        self.live_cache = {}
        self.registers = {name for name, (master, _) in netlist.instances.items()
                          if master != "assign" and self.cells[master].sequential}
        self.domains = {}
        self.resets = {}
        self.spares = set()

    def cell(self, instance):
        master = self.netlist.instances[instance][0]
        return None if master == "assign" else self.cells[master]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = "A" if master == "assign" else self.cells[master].functions[pin]
            self.trees[key] = compile_function(text)
        return self.trees[key]

    def pin_values(self, instance, constants):
        _, pins = self.netlist.instances[instance]
        values = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                net = nets[0]
                if net.startswith("constant:"):
                    digit = net.partition(":")[2]
                    values[pin] = int(digit) if digit in "01" else None
                else:
                    values[pin] = constants.get(net)
        return values

    def propagate(self):
        """Nets held by the mode's case analysis and by tie cells"""
        constants = {port: value for port, value in self.case.items() if port in self.netlist.ports}
        pending = [name for name, (master, _) in self.netlist.instances.items()
                   if master == "assign" or not self.cells[master].sequential]
        while pending:
            name = pending.pop()
            master, pins = self.netlist.instances[name]
            values = self.pin_values(name, constants)
            outputs = ["X"] if master == "assign" else sorted(self.cells[master].functions)
            for pin in outputs:
                value = evaluate(self.tree(master, pin), values)
                if value is None:
                    continue
                for net in pins.get(pin, []):
                    if not net.startswith("constant:") and constants.get(net) is None:
                        constants[net] = value
                        pending += [load for load, _ in self.netlist.loads.get(net, [])
                                    if self.cell(load) is None or not self.cell(load).sequential]
        return constants

    def live_inputs(self, instance, output):
        """Inputs of a combinational instance that can move one output"""
        key = (instance, output)
        if key not in self.live_cache:
            master, pins = self.netlist.instances[instance]
            if master != "assign" and output not in self.cells[master].functions:
                raise CheckError(f"{instance} ({master}) output {output} has no function")
            values = self.pin_values(instance, self.constants)
            self.live_cache[key] = sensitized(self.tree(master, output), values)
        return self.live_cache[key]

    def net_constant(self, net):
        if net.startswith("constant:"):
            digit = net.partition(":")[2]
            return int(digit) if digit in "01" else None
        return self.constants.get(net)

    # Back through logic to registers and ports

    def sources(self, net, through_gates=False, structural=False):
        """Ports and register outputs (instance, pin) that can move net"""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("constant:"):
                continue
            seen.add(net)
            if not structural and self.net_constant(net) is not None:
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise CheckError(f"{net} is undriven")
            name, pin = driver
            if name == "port":
                found.add(("port", net))
                continue
            master, pins = self.netlist.instances[name]
            cell = self.cell(name)
            if cell is not None and cell.sequential:
                if through_gates and cell.gate_out == pin:
                    stack += pins.get(cell.gate_clock, [])
                else:
                    found.add((name, pin))
                continue
            if structural:
                inputs = [input_pin for input_pin in pins if input_pin not in (cell.outputs if cell else {"X"})]
            else:
                inputs = self.live_inputs(name, pin)
            for input_pin in inputs:
                stack += pins.get(input_pin, [])
        return found

    def clock_domain(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            return None
        sources = self.sources(nets[0], through_gates=True)
        if not sources:
            return None
        names = sorted(net if name == "port" else f"register {register_name(name)}" for name, net in sources)
        return "+".join(names)

    def classify(self):
        netlist = self.netlist
        for name in sorted(self.registers):
            cell = self.cell(name)
            pins = netlist.instances[name][1]
            outputs_loaded = any(netlist.loads.get(net) or netlist.ports.get(net) == "output"
                                 for pin in cell.outputs for net in pins.get(pin, []))
            if not outputs_loaded:
                self.spares.add(name)
                continue
            self.domains[name] = {pin: self.clock_domain(name, pin) for pin in cell.clock_pins}
            if not any(self.domains[name].values()):
                raise CheckError(f"{name} ({netlist.instances[name][0]}) reaches no clock port in {self.mode} mode")
            for pin, domain in self.domains[name].items():
                if domain and domain not in CLOCKS:
                    raise CheckError(f"{name} pin {pin} is clocked from {domain} in {self.mode} mode, "
                                     f"not from one of {', '.join(CLOCKS)}")
        for name in self.registers - self.spares:
            self.resets[name] = self.reset_names(name, set())

    def reset_names(self, instance, visiting):
        """Resets that can assert an asynchronous pin of a register"""
        if instance in self.resets:
            return self.resets[instance]
        if instance in visiting:
            raise CheckError(f"{instance} resets itself through a loop")
        visiting.add(instance)
        cell = self.cell(instance)
        pins = self.netlist.instances[instance][1]
        names = {}
        for pin in cell.async_pins:
            for net in pins.get(pin, []):
                if self.net_constant(net) is not None:
                    continue
                for source, output in self.sources(net):
                    if source == "port":
                        names.setdefault(output, set()).add(("port", output))
                        continue
                    upstream = self.reset_names(source, visiting)
                    if not upstream:
                        names.setdefault(register_name(source), set()).add((source, output))
                    for reset in upstream:
                        names.setdefault(reset, set()).add((source, output))
                if self.mode == "functional" and SCAN_CONTROL in self.netlist.ports:
                    if ("port", SCAN_CONTROL) in self.sources(net, structural=True):
                        names.setdefault(SCAN_CONTROL, set()).add(("port", SCAN_CONTROL))
        visiting.discard(instance)
        self.resets[instance] = names
        return names

    # Forward from a register to the pins that it reaches

    def endpoints(self, nets):
        """(instance, pin, net) of every register pin reached from nets through logic"""
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.loads.get(net, []):
                cell = self.cell(name)
                if cell is not None and cell.sequential:
                    found.add((name, pin, net))
                    continue
                outputs = ["X"] if cell is None else cell.outputs
                for output in outputs:
                    if pin in self.live_inputs(name, output):
                        stack += self.netlist.instances[name][1].get(output, [])
        return found

    def pin_class(self, instance, pin, net):
        """data, enable, reset or clock, or None for a pin that the mode holds,
        with the clock pin that takes it"""
        cell = self.cell(instance)
        if self.net_constant(net) is not None:
            return None, None
        if pin in cell.async_pins:
            clock = next(iter(sorted(cell.clock_pins)), None)
            return "reset", clock
        if pin in cell.clock_pins:
            return "clock", pin
        if pin in cell.sampled:
            if cell.gate_out:
                # a test enable held high opens the gate whatever its enable
                test_nets = self.netlist.instances[instance][1].get(cell.gate_test, [])
                if pin != cell.gate_test and any(self.net_constant(test) == 1 for test in test_nets):
                    return None, None
                return "enable", cell.sampled[pin] or cell.gate_clock
            if cell.next_state:
                values = self.pin_values(instance, self.constants)
                if pin not in sensitized(compile_function(cell.next_state), values):
                    return None, None
            return "data", cell.sampled[pin]
        return None, None


def endpoint_domain(design, instance, clock_pin):
    return design.domains.get(instance, {}).get(clock_pin)


def domain_of(design, instance):
    return "+".join(sorted({domain for domain in design.domains[instance].values() if domain}))


# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

class Endpoint:
    def __init__(self, reset, source, source_name, target, target_name, clocks, pin_class, pin, net):
        self.reset = reset
        self.source = source
        self.source_name = source_name
        self.source_group = source_name if source == source_name else register_group(source_name)
        self.target = target
        self.target_name = target_name
        self.target_group = register_group(target_name)
        self.clocks = clocks
        self.pin_class = pin_class
        self.pin = pin
        self.net = net

    def key(self):
        return (self.reset, self.source_group, self.target_group)


def fold(register):
    """Generate indices inside a hierarchical name, the bit index kept"""
    return re.sub(r"\[\d+\](?=\.)", "[*]", register)


def crossings(design):
    """Every register pin that a reset reaches across a domain or around its own registers"""
    netlist = design.netlist
    found = []

    def add(reset, source, source_domain, target, target_domain, pin_class, pin, net):
        source_name = source if source in netlist.ports else fold(register_name(source))
        if source_domain == target_domain:
            clocks = target_domain
        else:
            clocks = f"{source_domain} to {target_domain}"
        found.append(Endpoint(reset, source, source_name, target, fold(register_name(target)), clocks,
                              pin_class, pin, net))

    reset_registers = {}
    for name, names in design.resets.items():
        for reset in names:
            reset_registers.setdefault(reset, set()).add(name)

    def targets(nets):
        for target, pin, net in design.endpoints(nets):
            if target in design.spares:
                continue
            pin_class, clock_pin = design.pin_class(target, pin, net)
            if pin_class is None:
                continue
            yield target, pin, net, pin_class, endpoint_domain(design, target, clock_pin)

    # Reset ports into logic, which have no clock of their own. In shift
    # and capture the tester holds them.
    for port in RESET_PORTS:
        if design.mode != "functional" or port not in netlist.ports:
            continue
        for target, pin, net, pin_class, domain in targets([port]):
            add(port, port, "asynchronous", target, domain, pin_class, pin, net)

    # scan_mode holds every tree inactive in scan and moves only between
    # tests, so its crossings are the reset pins that it reaches
    for target, names in design.resets.items():
        if SCAN_CONTROL in names:
            pins = netlist.instances[target][1]
            for pin in sorted(design.cell(target).async_pins):
                if len(pins.get(pin, [])) != 1:
                    continue
                pin_class, clock_pin = design.pin_class(target, pin, pins[pin][0])
                if pin_class == "reset":
                    add(SCAN_CONTROL, SCAN_CONTROL, "static", target, endpoint_domain(design, target, clock_pin),
                        pin_class, pin, pins[pin][0])

    for reset, registers in sorted(reset_registers.items()):
        if reset == SCAN_CONTROL:
            continue
        for source in sorted(registers):
            cell = design.cell(source)
            pins = netlist.instances[source][1]
            nets = [net for pin in cell.outputs for net in pins.get(pin, [])]
            source_domain = domain_of(design, source)
            for target, pin, net, pin_class, domain in targets(nets):
                if domain != source_domain:
                    add(reset, source, source_domain, target, domain, pin_class, pin, net)
                elif reset not in design.resets.get(target, {}) and pin_class != "reset":
                    add(reset, source, source_domain, target, domain, pin_class, pin, net)
    return reset_registers, found


def first_stage_problem(design, target):
    """A synchronizer's first stage feeds exactly one register, of its own domain"""
    pins = design.netlist.instances[target][1]
    nets = [net for pin in design.cell(target).outputs for net in pins.get(pin, [])]
    registers = {load for load, pin, net in design.endpoints(nets)
                 if load not in design.spares and design.pin_class(load, pin, net)[0] == "data"}
    others = [load for load in registers if domain_of(design, load) != domain_of(design, target)]
    if len(registers) != 1 or others:
        return (f"{register_name(target)} feeds {len(registers)} registers"
                + (f", {len(others)} of another domain" if others else ""))
    return None


# ----------------------------------------------------------------------
# The specification's table
# ----------------------------------------------------------------------

def name_pattern(pattern):
    """A table name covers itself, its bits and everything below it; * is
    the only wildcard, so bit and lane indices stay literal"""
    body = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.compile(rf"(?:{body})(?:\[\d+\])?(?:\..*)?")


class Row:
    def __init__(self, line, cells):
        self.line = line
        self.reset, self.source, self.target, clocks, pins, kind, self.reason = cells
        self.clocks = {part.strip() for part in clocks.split(",") if part.strip()}
        self.pins = {part.strip() for part in pins.split(",") if part.strip()}
        words = [part.strip() for part in kind.split(",") if part.strip()]
        self.rtl_only = RTL_ONLY in words
        kinds = [word for word in words if word != RTL_ONLY]
        self.kind = kinds[0] if len(kinds) == 1 else None
        self.patterns = [name_pattern(text) for text in (self.reset, self.source, self.target)]
        self.used = 0

    def covers(self, endpoint):
        reset, source, target = self.patterns
        return (reset.fullmatch(endpoint.reset) is not None
                and source.fullmatch(endpoint.source_name) is not None
                and target.fullmatch(endpoint.target_name) is not None)

    def agrees(self, endpoint):
        clocks = "*" in self.clocks or endpoint.clocks in self.clocks
        pins = "*" in self.pins or endpoint.pin_class in self.pins
        return clocks and pins


def plain(text):
    text = re.sub(r"``([^`]*)``", r"\1", " ".join(text.split()))
    return text.replace("\\*", "*")


def read_table(path):
    """Rows of the list-table under the crossing section, and unparsed lines"""
    with open(path) as source:
        lines = source.read().split("\n")
    start = None
    for number, line in enumerate(lines):
        if re.fullmatch(r"\d+(\.\d+)*\s+" + re.escape(SECTION), line.strip()) and number + 1 < len(lines) \
                and re.fullmatch(r"-{3,}", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        raise CheckError(f"{path}: no section {SECTION!r}")
    end = len(lines)
    for number in range(start, len(lines) - 1):
        if re.fullmatch(r"[=\-]{3,}", lines[number + 1].strip()) and lines[number].strip() \
                and not lines[number].startswith(" ") and len(lines[number + 1].strip()) >= len(lines[number].strip()):
            end = number
            break

    tables = [number for number in range(start, end) if lines[number].strip() == ".. list-table::"]
    chosen = None
    problems = []
    for table in tables:
        rows, errors, table_end = list_table(lines, table)
        if rows and rows[0][1] == COLUMNS:
            if chosen is not None:
                raise CheckError(f"{path}: two crossing tables in section {SECTION!r}")
            chosen = (rows[1:], errors)
    if chosen is None:
        raise CheckError(f"{path}: no list-table with columns {', '.join(COLUMNS)} in section {SECTION!r}")
    rows, errors = chosen
    problems += errors
    parsed = []
    for line, cells in rows:
        if len(cells) != len(COLUMNS):
            problems.append(f"line {line}: {len(cells)} cells, not {len(COLUMNS)}")
            continue
        row = Row(line, cells)
        if row.kind not in KINDS:
            problems.append(f"line {line}: kind {cells[5]!r} is not one of {', '.join(sorted(KINDS))}")
            continue
        unknown = row.pins - set(PIN_CLASSES) - {"*"}
        if unknown:
            problems.append(f"line {line}: pins {', '.join(sorted(unknown))} unknown")
            continue
        if not row.reason:
            problems.append(f"line {line}: no reason")
            continue
        parsed.append(row)
    return parsed, problems


def list_table(lines, start):
    """(line, cells) of each row of an rst list-table and the lines it could not read"""
    rows = []
    errors = []
    index = start + 1
    while index < len(lines) and (lines[index].strip().startswith(":") or not lines[index].strip()):
        index += 1
    indent = None
    current = None
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith(" "):
            break
        row = re.match(r"^(\s*)\* - ?(.*)$", line)
        cell = re.match(r"^(\s*)- ?(.*)$", line)
        if row and (indent is None or len(row.group(1)) == indent):
            indent = len(row.group(1))
            current = (index + 1, [row.group(2)])
            rows.append(current)
        elif cell and current is not None and len(cell.group(1)) == indent + 2:
            current[1].append(cell.group(2))
        elif current is not None and len(line) - len(line.lstrip()) >= indent + 4:
            current[1][-1] += " " + line.strip()
        else:
            errors.append(f"line {index + 1}: unparsed table line {line.strip()!r}")
        index += 1
    return [(line, [plain(cell) for cell in cells]) for line, cells in rows], errors, index


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def row_text(key, clocks, pins):
    reset, source, target = key
    cells = [f"``{reset}``", f"``{source}``", f"``{target}``", ", ".join(sorted(clocks)),
             ", ".join(pin for pin in PIN_CLASSES if pin in pins), "KIND", "REASON"]
    return [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(cells)]


def judge(label, design, reset_registers, found, rows, log):
    failures = 0
    label = f"{label} {design.mode}"
    log(f"== {label} mode")
    log(f"   {len(design.registers) - len(design.spares)} registers, {len(design.spares)} unconnected spares")
    for reset in sorted(reset_registers):
        domains = {}
        for name in reset_registers[reset]:
            domain = domain_of(design, name)
            domains[domain] = domains.get(domain, 0) + 1
        spread = ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items()))
        log(f"   reset {reset}: {len(reset_registers[reset])} registers ({spread})")
    if not reset_registers:
        log("   no asynchronous pin is live")
    if design.mode == "functional":
        for port in RESET_PORTS:
            if port not in reset_registers:
                log(f"FAIL {label}: no register is reset by {port}")
                failures += 1

    # each pin takes the first row that names it, as the table reads
    matched = {}
    missing = {}
    disagreeing = {}
    first_stages = {}
    for endpoint in found:
        row = next((row for row in rows if row.covers(endpoint)), None)
        if row is None:
            missing.setdefault(endpoint.key(), []).append(endpoint)
        elif not row.agrees(endpoint):
            row.used += 1
            disagreeing.setdefault((row.line, endpoint.key()), []).append(endpoint)
        else:
            row.used += 1
            matched.setdefault((row.line, row.kind, endpoint.key()), []).append(endpoint)
            if row.kind == "synchronizer" and endpoint.pin_class == "data":
                first_stages.setdefault(endpoint.target, row.line)

    def summary(endpoints):
        clocks = ", ".join(sorted({endpoint.clocks for endpoint in endpoints}))
        pins = ", ".join(pin for pin in PIN_CLASSES if pin in {endpoint.pin_class for endpoint in endpoints})
        examples = []
        for endpoint in endpoints:
            text = f"{endpoint.source_name} > {endpoint.target_name}.{endpoint.pin}"
            if text not in examples:
                examples.append(text)
        registers = sorted({re.sub(r"\[\d+\]$", "", endpoint.target_name) for endpoint in endpoints})
        shown = ", ".join(registers[:6]) + (f" and {len(registers) - 6} more" if len(registers) > 6 else "")
        targets = len({(endpoint.target, endpoint.pin, endpoint.net) for endpoint in endpoints})
        sources = len({endpoint.source for endpoint in endpoints})
        return (f"{clocks} | {pins} | {targets} pins of {shown} from {sources} sources, "
                f"e.g. {'; '.join(examples[:2])}")

    listed = {kind: 0 for kind in UNSAFE}
    for (line, kind, key), endpoints in sorted(matched.items(), key=lambda item: (item[0][2], item[0][0])):
        if kind not in UNSAFE:
            log(f"   ok line {line} ({kind}): {' | '.join(key)} | {summary(endpoints)}")
    for (line, kind, key), endpoints in sorted(matched.items(), key=lambda item: (item[0][2], item[0][0])):
        if kind in UNSAFE:
            log(f"   NOT SAFE line {line} ({kind}): {' | '.join(key)} | {summary(endpoints)}")
            listed[kind] += 1
    safe = len(matched) - sum(listed.values())
    log(f"   groups: {safe} safe, " + ", ".join(f"{count} {kind}" for kind, count in listed.items())
        + f", {len(missing)} not in the table, {len(disagreeing)} against their row")

    for target, line in sorted(first_stages.items()):
        problem = first_stage_problem(design, target)
        if problem:
            log(f"FAIL {label}: row at line {line} is a synchronizer, but {problem}")
            failures += 1

    for (line, key), endpoints in sorted(disagreeing.items()):
        row = next(row for row in rows if row.line == line)
        log(f"FAIL {label}: row at line {line} names {' | '.join(key)} but gives clocks "
            f"{', '.join(sorted(row.clocks))} and pins {', '.join(sorted(row.pins))}: {summary(endpoints)}")
        failures += 1

    for key, endpoints in sorted(missing.items()):
        log(f"FAIL {label}: not in the table: {' | '.join(key)} | {summary(endpoints)}")
        failures += 1
    if missing:
        log(f"rows to add at the end of the table for {label}, each with its kind and reason:")
        for key, endpoints in sorted(missing.items()):
            for line in row_text(key, {endpoint.clocks for endpoint in endpoints},
                                 {endpoint.pin_class for endpoint in endpoints}):
                log(line)
    return failures, set(missing), listed


def analyse(path, cells, rows, log):
    netlist = Netlist(path, cells)
    failures = 0
    missed = set()
    listed = {kind: 0 for kind in UNSAFE}
    label = os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))
    for mode in MODES:
        design = Design(netlist, mode)
        design.classify()
        reset_registers, found = crossings(design)
        if mode == "functional" and not reset_registers:
            log(f"FAIL {label}: no reset found")
            failures += 1
        failed, missing, unsafe = judge(label, design, reset_registers, found, rows, log)
        failures += failed
        missed |= missing
        for kind, count in unsafe.items():
            listed[kind] += count
    return failures, missed, listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, once each")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"))
    parser.add_argument("--liberty", action="append", help="Liberty file, once each (default: the kit's)")
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--expect-missing", action="append", default=[], metavar="RESET:FROM:TO",
                        help="self-test: the check must fail with this group missing on every netlist")
    args = parser.parse_args()

    lines = []

    def log(text):
        print(text)
        lines.append(text)

    expected = []
    for text in args.expect_missing:
        parts = text.split(":")
        if len(parts) != 3:
            parser.error(f"--expect-missing {text!r} is not RESET:FROM:TO")
        expected.append(tuple(parts))

    failures = 0
    unseen = []
    listed = {kind: 0 for kind in UNSAFE}
    try:
        rows, problems = read_table(args.spec)
        for problem in problems:
            log(f"FAIL table: {problem}")
        failures += len(problems)
        log(f"table: {len(rows)} rows read from {os.path.relpath(args.spec, ROOT)}")
        cells = read_liberty(args.liberty or LIBERTY)
        for path in args.netlist:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{path} is missing or empty")
            failed, missed, unsafe = analyse(path, cells, rows, log)
            failures += failed
            for kind, count in unsafe.items():
                listed[kind] += count
            unseen += [(path, key) for key in expected if key not in missed]
            for row in rows:
                if not row.used:
                    if row.rtl_only:
                        log(f"   note {path}: row at line {row.line} matches nothing (RTL-only)")
                    else:
                        log(f"FAIL {path}: row at line {row.line} ({row.reset} | {row.source} > {row.target}) "
                            "matches nothing")
                        failures += 1
                row.used = 0
    except CheckError as error:
        log(f"FAIL {error}")
        failures += 1
        unseen = [(None, key) for key in expected]

    verdict = "PASS" if failures == 0 else f"FAIL ({failures})"
    if any(listed.values()):
        verdict += ", not safe but listed: " + ", ".join(f"{count} {kind}" for kind, count in listed.items()
                                                        if count) + " groups over all netlists"
    log(f"reset crossings: {verdict}")
    status = 0 if failures == 0 else 1

    # A self-test passes only on the failure that it names
    if expected:
        for path, key in unseen:
            log(f"self-test: {' | '.join(key)} was not reported missing" + (f" on {path}" if path else ""))
        if failures and not unseen:
            log(f"self-test: PASS, the check fails with {len(expected)} named groups missing on every netlist")
            status = 0
        else:
            log("self-test: FAIL")
            status = 1

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
