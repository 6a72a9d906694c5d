#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cone_patch.py    Functional patch from two netlists
# ----------------------------------------------------------------------
"""Derive the cells that turn the routed netlist into the patched design.

The resynthesized netlist and the routed one are simulated together from
the same random values at every register output, port and macro output,
matched by name.  A register input, macro input, clock gate enable or
output port whose value differs is an endpoint of the patch.  Its new
fan-in cone is copied from the resynthesized netlist, and the copy stops
at every net whose value equals a net of the routed netlist, which then
feeds the copy.  Where the new value is the old one exclusive-ORed with a
cheaper signal, one XOR gate on the old net replaces the copy.

The result is a JSON file of new cells, their connections, the endpoint
pins to rewire and the cells that the change leaves without loads.
"""

import argparse
import fnmatch
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

UNIFORM = 65536
BLOCKS = 8
BLOCK = 8192
WIDTH = UNIFORM + BLOCKS * BLOCK
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------


def read_liberty(paths, macro_paths):
    cells = {}
    for path in paths + macro_paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 0
            start = match.end() - 1
            end = start
            for end in range(start, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:end]
            cell = {"pins": {}, "kind": "comb"}
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                cell["kind"] = "seq"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            if path in macro_paths:
                cell["kind"] = "macro"
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body.split("pin (")[0])
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", bus_body)
                width = re.search(r'bus_type\s*:\s*"?(\w+)"?', bus_body)
                cell.setdefault("buses", {})[bus.group(1)] = direction.group(1) if direction else "input"
            cells[name] = cell
    return cells


def compile_function(text, inputs):
    """Liberty function to a Python expression over masked integers.

    Precedence from high to low: negation, XOR, AND, OR.
    """
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&+| ]", text)
    tokens = [t for t in tokens if t != " "]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = "(MASK ^ %s)" % factor()
        elif token == "(":
            result = expression()
            assert take() == ")"
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            assert token in inputs, (text, token)
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def xor_term():
        result = factor()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, factor())
        return result

    def and_term():
        result = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, xor_term())
        return result

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, and_term())
        return result

    result = expression()
    assert position[0] == len(tokens), text
    return result


# ----------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def db_name(token):
    """Database name of an identifier: escaped brackets inside escaped names."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.insts = {}          # name -> (master, {pin: net})
        self.ports = {}          # net -> direction
        self.alias = {}
        self.parse(open(path).read())
        self.resolve()

    def parse(self, text):
        tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
        i = 0
        vectors = {}

        def net_at(j):
            name = db_name(tokens[j])
            if j + 1 < len(tokens) and tokens[j + 1] == "[":
                return "%s[%s]" % (name, tokens[j + 2]), j + 4
            if "'" in tokens[j]:
                value = tokens[j].split("'")[1][1:].replace("_", "")
                return ("1'b1" if int(value, 16 if tokens[j].split("'")[1][0] in "hH" else 2) else "1'b0"), j + 1
            return name, j + 1

        while i < len(tokens):
            token = tokens[i]
            if token in ("module", "endmodule"):
                while i < len(tokens) and tokens[i] != ";" and token == "module":
                    i += 1
                i += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                j = i + 1
                width = None
                if tokens[j] == "[":
                    width = (int(tokens[j + 1]), int(tokens[j + 3]))
                    j += 5
                while tokens[j] != ";":
                    if tokens[j] != ",":
                        name = db_name(tokens[j])
                        if token != "wire":
                            if width:
                                low, high = min(width), max(width)
                                for bit in range(low, high + 1):
                                    self.ports["%s[%d]" % (name, bit)] = token
                            else:
                                self.ports[name] = token
                        if width:
                            vectors[name] = width
                    j += 1
                i = j + 1
                continue
            if token == "assign":
                left, j = net_at(i + 1)
                assert tokens[j] == "="
                right, j = net_at(j + 1)
                self.alias[left] = right
                i = j + 1
                continue
            # instance: MASTER NAME ( .PIN(NET), ... );
            master = token
            name = db_name(tokens[i + 1])
            j = i + 2
            assert tokens[j] == "(", (master, name, tokens[j:j + 5])
            j += 1
            pins = {}
            while tokens[j] != ")":
                if tokens[j] == ",":
                    j += 1
                    continue
                assert tokens[j] == ".", tokens[j:j + 4]
                pin = tokens[j + 1]
                assert tokens[j + 2] == "("
                j += 3
                if tokens[j] == ")":
                    j += 1
                    continue
                if tokens[j] == "{":
                    bits = []
                    j += 1
                    while tokens[j] != "}":
                        if tokens[j] == ",":
                            j += 1
                            continue
                        net, j = net_at(j)
                        bits.append(net)
                    j += 1
                    for k, net in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, k)] = net
                    assert tokens[j] == ")", (name, pin, tokens[j:j + 3])
                    j += 1
                    continue
                net, j = net_at(j)
                assert tokens[j] == ")", (name, pin, tokens[j:j + 3])
                pins[pin] = net
                j += 1
            assert tokens[j + 1] == ";"
            if master in self.library:
                self.insts[name] = (master, pins)
            elif pins:
                raise KeyError("no Liberty cell %s for %s" % (master, name))
            i = j + 2

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def resolve(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in list(pins.items()):
                net = self.canonical(net)
                pins[pin] = net
                direction = self.pin_direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.canonical(port)
            if direction == "input":
                self.driver.setdefault(net, ("<port>", port))
            else:
                self.loads[net].append(("<port>", port))

    def pin_direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            raise KeyError("no Liberty cell " + master)
        if pin in cell["pins"]:
            return cell["pins"][pin]["direction"]
        base = pin.split("[")[0]
        return cell.get("buses", {}).get(base, "input")


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def register_key(name):
    """A register's name without the synthesis type suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def source_value(key):
    """Random values of one source: uniform, then in blocks of drawn bias.

    Each biased block gives the source a probability of 1/16 or 15/16,
    drawn for each source, so that wide gates such as a counter's terminal
    count also switch and nets that differ only there are told apart.
    """
    generator = random.Random(key)
    value = generator.getrandbits(UNIFORM)
    for block in range(BLOCKS):
        words = [generator.getrandbits(BLOCK) for _ in range(4)]
        if generator.randrange(2):
            bits = words[0] & words[1] & words[2] & words[3]
        else:
            bits = words[0] | words[1] | words[2] | words[3]
        value |= bits << (UNIFORM + block * BLOCK)
    return value


def simulate(netlist):
    library = netlist.library
    value = {"1'b0": 0, "1'b1": MASK}
    compiled = {}
    pending = []
    for name, (master, pins) in netlist.insts.items():
        kind = library[master]["kind"]
        for pin, net in pins.items():
            if netlist.pin_direction(master, pin) != "output":
                continue
            if kind in ("seq", "macro") or (kind == "gate"):
                value[net] = source_value("%s/%s" % (register_key(name), pin))
            else:
                function = library[master]["pins"][pin]["function"]
                if function is None:
                    value[net] = source_value("%s/%s" % (name, pin))
                    continue
                key = (master, pin)
                if key not in compiled:
                    inputs = [p for p in library[master]["pins"] if library[master]["pins"][p]["direction"] == "input"]
                    compiled[key] = compile(compile_function(function, inputs), master, "eval")
                pending.append((name, master, pin, net, key))
    for port, direction in netlist.ports.items():
        if direction == "input":
            value[netlist.canonical(port)] = source_value("port/" + port)

    # evaluate in dependency order
    waiting = defaultdict(list)
    missing = {}
    ready = []
    for item in pending:
        name, master, pin, net, key = item
        inputs = netlist.insts[name][1]
        need = [inputs[p] for p in library[master]["pins"] if library[master]["pins"][p]["direction"] == "input" and p in inputs]
        count = 0
        for n in set(need):
            if n not in value:
                waiting[n].append(item)
                count += 1
        missing[id(item)] = count
        if count == 0:
            ready.append(item)
    while ready:
        item = ready.pop()
        name, master, pin, net, key = item
        pins = netlist.insts[name][1]
        v = {}
        for p, spec in library[master]["pins"].items():
            if spec["direction"] == "input":
                v[p] = value.get(pins.get(p), 0)
        value[net] = eval(compiled[key], {"MASK": MASK, "v": v}) & MASK
        for other in waiting.pop(net, []):
            missing[id(other)] -= 1
            if missing[id(other)] == 0:
                ready.append(other)
    unresolved = [item[3] for item in pending if item[3] not in value]
    if unresolved:
        raise RuntimeError("%d nets left unevaluated (a loop?), first %s" % (len(unresolved), unresolved[:5]))
    return value


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def endpoints(netlist, ignore=()):
    """Register, gate and macro inputs and output ports, by a shared key."""
    library = netlist.library
    found = {}
    for name, (master, pins) in netlist.insts.items():
        kind = library[master]["kind"]
        if kind not in ("seq", "gate", "macro"):
            continue
        for pin, net in pins.items():
            if netlist.pin_direction(master, pin) == "output":
                continue
            if pin in ("CLK", "SCD", "SCE", "SE", "SI") or pin.endswith("_CLK"):
                continue
            found["%s/%s" % (register_key(name), pin)] = (name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, p) for p in ignore):
            found["port/" + port] = ("<port>", port, netlist.canonical(port))
    return found


def function_tree(text):
    """Liberty function as a nested tuple: ("not", x), ("and", a, b), ..."""
    tokens = [t for t in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&+| ]", text) if t != " "]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = ("not", factor())
        elif token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            result = ("const", token == "1")
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def xor_term():
        result = factor()
        while peek() == "^":
            take()
            result = ("xor", result, factor())
        return result

    def and_term():
        result = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, xor_term())
        return result

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, and_term())
        return result

    return expression()


class Prover:
    """Equality of net pairs by an SMT solver, one query a pair.

    Each cone is cut at register, gate and macro outputs and at ports,
    which are free variables shared by name between the two netlists.
    """

    def __init__(self, routed, patched, solver):
        self.netlists = {"r": routed, "p": patched}
        self.solver = solver
        self.trees = {}

    def source_key(self, netlist, net):
        inst, pin = netlist.driver.get(net, ("<port>", net))
        if inst == "<port>":
            return "port/" + pin
        master = netlist.insts[inst][0]
        cell = netlist.library[master]
        if cell["kind"] != "comb" or cell["pins"][pin]["function"] is None:
            return "%s/%s" % (register_key(inst), pin)
        return None

    def define(self, side, net, lines, names, sources):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        name = "%s%d" % (side, len(names)) if (side, net) not in names else names[(side, net)]
        if (side, net) in names:
            return name
        netlist = self.netlists[side]
        key = self.source_key(netlist, net)
        if key is not None:
            if key not in sources:
                sources[key] = "s%d" % len(sources)
            names[(side, net)] = sources[key]
            return sources[key]
        names[(side, net)] = name
        inst, pin = netlist.driver[net]
        master, pins = netlist.insts[inst]
        tree_key = (master, pin)
        if tree_key not in self.trees:
            self.trees[tree_key] = function_tree(netlist.library[master]["pins"][pin]["function"])
        args = {}

        def emit(node):
            kind = node[0]
            if kind == "pin":
                if node[1] not in args:
                    args[node[1]] = self.define(side, pins[node[1]], lines, names, sources) \
                        if node[1] in pins else "false"
                return args[node[1]]
            if kind == "const":
                return "true" if node[1] else "false"
            if kind == "not":
                return "(not %s)" % emit(node[1])
            return "(%s %s %s)" % (kind, emit(node[1]), emit(node[2]))

        expression = emit(self.trees[tree_key])
        lines.append("(define-fun %s () Bool %s)" % (name, expression))
        return name

    def prove(self, pairs):
        """For each (patched net, routed net, inverted): True, False or None."""
        script = ["(set-option :produce-models false)"]
        for patched_net, routed_net, invert in pairs:
            lines = []
            names = {}
            sources = {}
            a = self.define("p", patched_net, lines, names, sources)
            b = self.define("r", routed_net, lines, names, sources)
            script.append("(push 1)")
            script.extend("(declare-const %s Bool)" % v for v in sources.values())
            script.extend(lines)
            script.append("(assert (not (= %s %s)))" % (a, "(not %s)" % b if invert else b))
            script.append("(check-sat)")
            script.append("(pop 1)")
        result = subprocess.run([self.solver, "-in"], input="\n".join(script) + "\n",
                                capture_output=True, text=True, timeout=1800)
        answers = [line.strip() for line in result.stdout.split("\n") if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs):
            raise RuntimeError("solver gave %d answers for %d pairs: %s" % (len(answers), len(pairs), result.stderr[-500:]))
        return [{"unsat": True, "sat": False}.get(answer) for answer in answers]


def entropy_ok(v):
    ones = bin(v).count("1")
    return 4 <= ones <= WIDTH - 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="outputs that the layout added or rewired, such as scan outputs")
    parser.add_argument("--xor-cell", default="sg13g2_xor2_1")
    parser.add_argument("--solver", default="z3", help="SMT-LIB 2 solver that reads the script on stdin with -in")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib, args.macro_lib)
    routed = Netlist(args.routed, library)
    patched = Netlist(args.patched, library)
    routed_value = simulate(routed)
    patched_value = simulate(patched)

    # nets of the routed netlist by value; clock nets and ties are no cut
    by_value = defaultdict(list)
    for net, v in routed_value.items():
        if net.startswith("1'b") or net.startswith("clknet") or net not in routed.driver:
            continue
        by_value[v].append(net)

    routed_ends = endpoints(routed, args.ignore_port)
    patched_ends = endpoints(patched, args.ignore_port)
    routed_regs = {register_key(n): n for n, (m, p) in routed.insts.items() if library[m]["kind"] in ("seq", "gate", "macro")}

    changed = []
    for key, (name, pin, net) in sorted(patched_ends.items()):
        if key in routed_ends:
            if routed_value.get(routed_ends[key][2]) != patched_value.get(net):
                changed.append(key)
        else:
            changed.append(key)
    removed_ends = sorted(k for k in routed_ends if k not in patched_ends)

    def construct(refuted):
        cells = []
        nets = {}
        copied = {}

        def new_net(patched_net):
            ident = "%snet_%d" % (args.prefix, len(nets))
            nets[ident] = {"kind": "new", "from": patched_net}
            return ident

        def confirmed(patched_net, candidates, invert=False):
            """Candidates that the solver has not refuted."""
            return [c for c in candidates if (patched_net, c, invert) not in refuted]

        def cut(patched_net):
            v = patched_value[patched_net]
            candidates = confirmed(patched_net, by_value.get(v, []))
            if not candidates:
                return None
            ident = "cut:%d" % len(nets)
            nets[ident] = {"kind": "cut", "candidates": sorted(candidates), "from": patched_net,
                           "complements": sorted(confirmed(patched_net, by_value.get(v ^ MASK, []), True))}
            return ident

        new_registers = {}

        def map_net(patched_net, budget):
            """A net of the patch for one of the patched netlist."""
            if patched_net in copied:
                return copied[patched_net]
            v = patched_value.get(patched_net)
            driver = patched.driver.get(patched_net)
            if driver is None:
                raise RuntimeError("undriven net " + patched_net)
            inst, pin = driver
            if inst == "<port>":
                result = cut(patched_net)
            else:
                master, pins = patched.insts[inst]
                kind = library[master]["kind"]
                if kind in ("seq", "gate", "macro"):
                    key = register_key(inst)
                    if key in routed_regs:
                        result = cut(patched_net)
                        if result is None:
                            raise RuntimeError("register output %s has no routed twin" % patched_net)
                    else:
                        result = new_register(inst, pin, patched_net)
                elif library[master]["pins"][pin]["function"] in ("0", "1"):
                    # every load gets a tie cell of its own beside it
                    result = copy_cell(inst, patched_net, budget)
                    copied.pop(patched_net, None)
                    return result
                else:
                    result = cut(patched_net) if entropy_ok(v) and v in by_value else None
                    if result is None:
                        result = copy_cell(inst, patched_net, budget)
            copied[patched_net] = result
            return result

        def copy_cell(inst, patched_net, budget):
            master, pins = patched.insts[inst]
            budget[0] += 1
            cell = {"name": "%s%d" % (args.prefix, len(cells)), "master": master, "pins": {}, "from": inst}
            cells.append(cell)
            out = None
            for pin, net in pins.items():
                if patched.pin_direction(master, pin) == "output":
                    ident = new_net(net)
                    copied[net] = ident
                    cell["pins"][pin] = ident
                    if net == patched_net:
                        out = ident
            for pin, net in pins.items():
                if patched.pin_direction(master, pin) != "output":
                    if net.startswith("1'b"):
                        cell["pins"][pin] = net
                    else:
                        cell["pins"][pin] = map_net(net, budget)
            return out

        def new_register(inst, pin, patched_net):
            master, pins = patched.insts[inst]
            cell = {"name": inst, "master": master, "pins": {}, "from": inst, "register": True}
            cells.append(cell)
            new_registers[register_key(inst)] = cell
            out = None
            for p, net in pins.items():
                if patched.pin_direction(master, p) == "output":
                    ident = new_net(net)
                    copied[net] = ident
                    cell["pins"][p] = ident
                    if net == patched_net:
                        out = ident
            # inputs are wired once every output is known, below
            cell["inputs"] = {p: net for p, net in pins.items() if patched.pin_direction(master, p) != "output"}
            return out

        def snapshot():
            return (len(cells), dict(nets), dict(copied), dict(new_registers))

        def restore(state):
            del cells[state[0]:]
            nets.clear()
            nets.update(state[1])
            copied.clear()
            copied.update(state[2])
            new_registers.clear()
            new_registers.update(state[3])

        patched_by_value = defaultdict(list)
        for n, v in patched_value.items():
            if n in patched.driver and not n.startswith("1'b"):
                patched_by_value[v].append(n)

        def driven_by_register(n):
            inst = patched.driver[n][0]
            return inst != "<port>" and library[patched.insts[inst][0]]["kind"] == "seq"

        rewire = []
        report = []
        for key in changed:
            name, pin, net = patched_ends[key]
            base = key.rsplit("/", 1)[0]
            if key not in routed_ends:
                if base in routed_regs:
                    raise RuntimeError("endpoint %s is new on an old register" % key)
                if base not in new_registers:
                    # a new register that nothing reads
                    master, pins = patched.insts[name]
                    outputs = [p for p in pins if patched.pin_direction(master, p) == "output"]
                    map_net(pins[outputs[0]], [0])
                report.append("%-64s new register input" % key)
                continue

            old_net = routed_ends[key][2]
            state = snapshot()
            target = map_net(net, [0])
            cost = len(cells) - state[0]
            choice = "cone of %d cells" % cost

            # one XOR on the old net where the difference is cheaper
            delta = patched_value[net] ^ routed_value[old_net]
            candidates = sorted(patched_by_value.get(delta, []), key=lambda n: (not driven_by_register(n), n))
            if cost > 1 and candidates and entropy_ok(delta):
                full = snapshot()
                restore(state)
                delta_ident = map_net(candidates[0], [0])
                delta_cost = len(cells) - state[0]
                if delta_ident is not None and delta_cost + 1 < cost:
                    out = new_net(net)
                    cells.append({"name": "%s%d" % (args.prefix, len(cells)), "master": args.xor_cell,
                                  "pins": {"A": "old:" + old_net, "B": delta_ident, "X": out},
                                  "from": "xor " + key})
                    target = out
                    choice = "XOR with %s, %d cells (cone %d)" % (candidates[0], delta_cost + 1, cost)
                else:
                    restore(state)
                    target = map_net(net, [0])
            if target is None:
                raise RuntimeError("endpoint %s has no source" % key)
            report.append("%-64s %s" % (key, choice))
            rewire.append({"inst": routed_ends[key][0], "pin": routed_ends[key][1], "net": target, "key": key})

        # new registers' inputs, wired once every output is known
        pending_registers = list(new_registers.values())
        while pending_registers:
            cell = pending_registers.pop()
            inputs = cell.pop("inputs", None)
            if inputs is None:
                continue
            for pin, net in inputs.items():
                if net.startswith("1'b"):
                    cell["pins"][pin] = net
                elif pin == "CLK":
                    cell["pins"][pin] = "clock"
                    cell["clock_source"] = clock_source(patched, net)
                else:
                    cell["pins"][pin] = map_net(net, [0])
            pending_registers.extend(c for c in new_registers.values() if "inputs" in c)

        # cells of the routed netlist that the rewiring leaves unread; a cut
        # keeps its candidates that stay driven, and the first one of a cut
        # that would lose them all is kept alive
        rewired = [(i["inst"], i["pin"]) for i in rewire if i["inst"] != "<port>"]
        used_old = {ident[4:] for cell in cells for ident in cell["pins"].values() if ident.startswith("old:")}
        while True:
            dead = sweep(routed, rewired, used_old)
            driven_dead = {n for inst in dead for p, n in routed.insts[inst][1].items()
                           if routed.pin_direction(routed.insts[inst][0], p) == "output"}
            revived = False
            for ident, net in nets.items():
                if net["kind"] != "cut":
                    continue
                alive = [c for c in net["candidates"] if c not in driven_dead]
                if not alive:
                    used_old.add(net["candidates"][0])
                    revived = True
            if not revived:
                break
        for net in nets.values():
            if net["kind"] == "cut":
                net["candidates"] = [c for c in net["candidates"] if c not in driven_dead]
                net["complements"] = [c for c in net["complements"] if c not in driven_dead]
        return cells, nets, rewire, dead, report, new_registers

    # Every cut is proved by the solver; a refuted candidate is dropped and
    # the patch built again without it
    prover = Prover(routed, patched, args.solver)
    refuted = set()
    proved = set()
    for attempt in range(8):
        cells, nets, rewire, dead, report, new_registers = construct(refuted)
        pairs = set()
        for net in nets.values():
            if net["kind"] == "cut":
                pairs.update((net["from"], c, False) for c in net["candidates"])
                pairs.update((net["from"], c, True) for c in net["complements"])
        pairs = sorted(pairs - proved)
        verdicts = prover.prove(pairs)
        bad = {pair for pair, verdict in zip(pairs, verdicts) if verdict is not True}
        proved.update(pair for pair, verdict in zip(pairs, verdicts) if verdict is True)
        if not bad:
            break
        refuted.update(bad)
    else:
        raise RuntimeError("cuts still refuted after %d rounds" % (attempt + 1))
    proof = {"proved": len(proved), "refuted": len(refuted), "rounds": attempt + 1}

    patch = {"cells": cells, "nets": nets, "rewire": rewire, "remove": dead,
             "removed_endpoints": removed_ends}
    json.dump(patch, open(args.out, "w"), indent=1)
    write_tcl(patch, args.out.rsplit(".", 1)[0] + ".tcl")

    with open(args.report, "w") as out:
        out.write("routed netlist    %s (%d cells)\n" % (args.routed, len(routed.insts)))
        out.write("patched netlist   %s (%d cells)\n" % (args.patched, len(patched.insts)))
        out.write("changed endpoints %d\n" % len(changed))
        out.write("new registers     %d\n" % len(new_registers))
        out.write("new cells         %d\n" % len(cells))
        out.write("cut nets          %d\n" % sum(1 for n in nets.values() if n["kind"] == "cut"))
        out.write("cut candidates    %d proved equal by the solver, %d refuted, %d rounds\n"
                  % (proof["proved"], proof["refuted"], proof["rounds"]))
        out.write("cells left unread %d\n" % len(dead))
        out.write("endpoints gone    %d\n\n" % len(removed_ends))
        for line in report:
            out.write(line + "\n")
    print(open(args.report).read().split("\n\n")[0])


def sweep(routed, rewired, used):
    """Combinational cells that no load reads once the pins are rewired."""
    library = routed.library
    loads = {net: set(l) for net, l in routed.loads.items()}
    for inst, pin in rewired:
        old = routed.insts[inst][1].get(pin)
        loads.get(old, set()).discard((inst, pin))
    queue = [routed.insts[inst][1].get(pin) for inst, pin in rewired]
    dead = []
    while queue:
        net = queue.pop()
        if net is None or loads.get(net) or net in used or net in routed.ports:
            continue
        inst = routed.driver.get(net, ("<port>", None))[0]
        if inst == "<port>" or inst in dead:
            continue
        master, pins = routed.insts[inst]
        if library[master]["kind"] != "comb":
            continue
        outputs = [n for p, n in pins.items() if routed.pin_direction(master, p) == "output"]
        if any(loads.get(n) or n in used for n in outputs):
            continue
        dead.append(inst)
        for p, n in pins.items():
            if routed.pin_direction(master, p) != "output":
                loads.get(n, set()).discard((inst, p))
                queue.append(n)
    return dead


def tcl_word(text):
    return "{%s}" % text


def write_tcl(patch, path):
    """The patch as Tcl lists for the layout's patch stage."""
    with open(path, "w") as out:
        out.write("# Generated by eco/cone_patch.py from the routed and the resynthesized netlist\n\n")
        out.write("set patch_nets {\n")
        for ident, net in patch["nets"].items():
            if net["kind"] == "cut":
                out.write("    %s {%s}\n" % (tcl_word(ident), " ".join(tcl_word(c) for c in net["candidates"])))
            else:
                out.write("    %s {}\n" % tcl_word(ident))
        out.write("}\n\n# nets of the opposite value, for an inverter where every candidate is full\n")
        out.write("set patch_complements {\n")
        for ident, net in patch["nets"].items():
            if net["kind"] == "cut" and net["complements"]:
                out.write("    %s {%s}\n" % (tcl_word(ident), " ".join(tcl_word(c) for c in net["complements"])))
        out.write("}\n\nset patch_cells {\n")
        for cell in patch["cells"]:
            pins = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(cell["pins"].items()))
            source = cell.get("clock_source", {})
            clock = source.get("port", "%s/%s" % (source.get("inst", ""), source.get("pin", ""))) if source else ""
            out.write("    {%s %s {%s} %s}\n" % (tcl_word(cell["name"]), cell["master"], pins, tcl_word(clock)))
        out.write("}\n\nset patch_rewire {\n")
        for item in patch["rewire"]:
            out.write("    {%s %s %s}\n" % (tcl_word(item["inst"]), item["pin"], tcl_word(item["net"])))
        out.write("}\n\nset patch_remove {\n")
        for inst in patch["remove"]:
            out.write("    %s\n" % tcl_word(inst))
        out.write("}\n")


def clock_source(netlist, net):
    """The cell or port that a register's clock comes from, past buffers."""
    for _ in range(50):
        inst, pin = netlist.driver[net]
        if inst == "<port>":
            return {"port": pin}
        master, pins = netlist.insts[inst]
        if master.startswith("sg13g2_buf") and "A" in pins:
            net = pins["A"]
            continue
        return {"inst": inst, "pin": pin, "master": master}
    raise RuntimeError("clock of %s not traced" % net)


if __name__ == "__main__":
    main()
