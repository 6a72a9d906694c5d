#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fold_points.py    Register pairing and points of the fold check
# ----------------------------------------------------------------------

import argparse
import ast
import json
import operator
import os
import re
import sys
import tomllib

INSTANCE = re.compile(r"^  ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) ?\(\n(.*?)^  \);\n", re.M | re.S)
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_(?=:|$)")
CUT_PINS = {"data": "D", "clear": "RESET_B"}


class CheckError(Exception):
    pass


# a baseline of this checkout's own files rather than of a commit
WORKTREE = "worktree"

KINDS = ("added", "removed", "renamed", "split", "differs")
KEYS = {
    "added":   {"register", "source", "count", "reason", "tests", "units"},
    "removed": {"register", "source", "count", "reason", "tests", "units"},
    "renamed": {"golden", "candidate", "count", "reason", "tests", "units"},
    "split":   {"box", "count", "cell", "banks", "reason", "tests", "units"},
    "differs": {"name", "point", "count", "through", "where", "correspond", "reason", "tests", "units"},
}


def load_table(path):
    with open(path, "rb") as source:
        table = tomllib.load(source)
    for key in ("baseline", "candidate"):
        if "release" not in table.get(key, {}):
            raise CheckError(f"{path} has no release in [{key}]")
    commit = table["baseline"].get("commit", "")
    if not re.fullmatch(rf"[0-9a-f]{{7,40}}|{WORKTREE}", commit):
        raise CheckError(f"{path}: [baseline] needs a commit or \"{WORKTREE}\", not '{commit}'")
    if set(table["baseline"]) - {"release", "commit", "design"}:
        raise CheckError(f"{path}: [baseline] with keys {sorted(table['baseline'])}")
    unknown = set(table) - {"baseline", "candidate", *KINDS}
    if unknown:
        raise CheckError(f"{path}: unknown sections {sorted(unknown)}")
    for kind in KINDS:
        table.setdefault(kind, [])
        for entry in table[kind]:
            if set(entry) - KEYS[kind] or "reason" not in entry:
                raise CheckError(f"{path}: [[{kind}]] entry with keys {sorted(entry)}")
    for entry in table["renamed"]:
        if {"golden", "candidate", "count"} - set(entry):
            raise CheckError(f"{path}: [[renamed]] entry with keys {sorted(entry)}")
        rename_fields(entry)
    return table


def releases(table):
    return table["baseline"]["release"], table["candidate"]["release"]


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return CELL_SUFFIX.sub("", name)


def leaf_name(name):
    name = plain_name(name)
    return name[:-2] if name.endswith(":q") else name


# ----------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            self.text = source.read()
        self.top = top
        self.ports = []
        self.wires = []
        if not re.search(r"^module %s\(" % re.escape(top), self.text, re.M):
            raise CheckError(f"{path}: no module {top}")

    def holds(self, net):
        return net in self.text

    def add_input(self, net):
        self.ports.append(net)

    def add_wire(self, net):
        self.wires.append(net)

    def edit(self, change):
        def replace(match):
            result = change(match.group(2).strip().lstrip("\\"), match)
            return match.group(0) if result is None else result
        self.text = INSTANCE.sub(replace, self.text)

    def write(self, path):
        text = self.text
        if self.wires:
            head = re.search(r"^module %s\(" % re.escape(self.top), text, re.M)
            body = text.find(");\n", head.end()) + 3
            text = text[:body] + "".join(f"  wire {net};\n" for net in self.wires) + text[body:]
        if self.ports:
            head = re.search(r"^module %s\(" % re.escape(self.top), text, re.M)
            text = text[:head.end()] + "".join(f"{net}, " for net in self.ports) + text[head.end():]
            body = text.find(");\n", head.end()) + 3
            declared = "".join(f"  input {net};\n" for net in self.ports if f"  wire {net};\n" not in text)
            for net in self.ports:
                text = text.replace(f"  wire {net};\n", f"  input {net};\n", 1)
            text = text[:body] + declared + text[body:]
        with open(path, "w") as target:
            target.write(text)


def connection(body, pin):
    found = re.search(r"\.%s\(([^()]*)\)" % pin, body)
    return found.group(1) if found else None


# ----------------------------------------------------------------------
# Renamed registers
# ----------------------------------------------------------------------

# Braces in a candidate name hold integer arithmetic on the golden
# pattern's groups, as in store[{8*\2 + \3}]. The field is parsed and
# walked here, never run as code, so it takes integers, groups, + - * // %
# and parentheses alone.
FIELD = re.compile(r"\{([^{}]*)\}")
GROUP = re.compile(r"\\(\d+)")
ARITHMETIC = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
              ast.FloorDiv: operator.floordiv, ast.Mod: operator.mod}


def rename_fields(entry):
    try:
        groups = re.compile(entry["golden"]).groups
    except re.error as error:
        raise CheckError(f"renamed '{entry['golden']}': {error}")
    fields = []
    for text in FIELD.findall(entry["candidate"]):
        problem = f"renamed '{entry['golden']}': {{{text}}} is no integer arithmetic on its {groups} groups"
        if not re.fullmatch(r"(\s|\d|\\\d+|[-+*/%()])+", text):
            raise CheckError(problem)
        try:
            tree = ast.parse(GROUP.sub(r"group_\1", text).strip(), mode="eval").body
        except SyntaxError:
            raise CheckError(problem)
        for node in ast.walk(tree):
            if isinstance(node, ast.Name):
                if not 1 <= int(node.id.removeprefix("group_")) <= groups:
                    raise CheckError(problem)
            elif not isinstance(node, (ast.BinOp, ast.Constant, ast.Load, *ARITHMETIC)):
                raise CheckError(problem)
        fields.append(tree)
    return fields


def evaluate(node, match):
    if isinstance(node, ast.BinOp):
        left, right = evaluate(node.left, match), evaluate(node.right, match)
        try:
            return ARITHMETIC[type(node.op)](left, right)
        except ZeroDivisionError:
            raise CheckError(f"renamed register {match.group(0)}: division by zero")
    if isinstance(node, ast.Name):
        number = int(node.id.removeprefix("group_"))
        value = match.group(number)
        if value is None or not re.fullmatch(r"\d+", value):
            raise CheckError(f"renamed register {match.group(0)}: group {number} is no number")
        return int(value)
    return node.value


# Plain text between the fields is expanded on its own, so that a number
# computed next to a group reference cannot extend it.
def renamed_name(entry, fields, match):
    parts = FIELD.split(entry["candidate"])
    name = ""
    for number, part in enumerate(parts):
        if number % 2:
            name += str(evaluate(fields[number // 2], match))
        else:
            name += match.expand(part)
    return name


# ----------------------------------------------------------------------
# Register records
# ----------------------------------------------------------------------

def read_registers(path):
    kept = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            if fields[1] == "kept":
                kept[fields[0]] = fields[2]
    if not kept:
        raise CheckError(f"{path}: no kept registers")
    return kept


def pair_registers(table, golden, candidate):
    old, new = releases(table)
    golden_only = sorted(set(golden) - set(candidate))
    candidate_only = set(candidate) - set(golden)
    renames = {}
    cuts = []
    dropped = []
    problems = []
    lines = []

    for entry in table["renamed"]:
        fields = rename_fields(entry)
        matched = 0
        found = 0
        for name in golden_only:
            match = re.fullmatch(entry["golden"], name)
            if not match or name in renames:
                continue
            matched += 1
            target = renamed_name(entry, fields, match)
            if target not in candidate_only:
                problems.append(f"renamed register {name} has no {target} in {new}")
                continue
            renames[name] = target
            candidate_only.discard(target)
            lines.append(f"renamed   {name} -> {target}")
            found += 1
        if not matched:
            problems.append(f"stale renamed entry '{entry['golden']}': no register of {old} alone matches")
        elif found != entry["count"]:
            problems.append(f"renamed entry '{entry['golden']}': {found} registers, {entry['count']} listed")

    for entry in table["added"]:
        found = [name for name in sorted(candidate_only) if re.fullmatch(entry["register"], name)]
        for name in found:
            cuts.append(name)
            candidate_only.discard(name)
            lines.append(f"added     {name}")
        if len(found) != entry["count"]:
            problems.append(f"added '{entry['register']}': {len(found)} registers, {entry['count']} listed")

    golden_left = [name for name in golden_only if name not in renames]
    for entry in table["removed"]:
        found = [name for name in golden_left if re.fullmatch(entry["register"], name)]
        for name in found:
            dropped.append(name)
            golden_left.remove(name)
            lines.append(f"removed   {name}")
        if len(found) != entry["count"]:
            problems.append(f"removed '{entry['register']}': {len(found)} registers, {entry['count']} listed")

    for name in golden_left:
        problems.append(f"unlisted register of {old} alone: {name}")
    for name in sorted(candidate_only):
        problems.append(f"unlisted register of {new} alone: {name}")
    return renames, cuts, dropped, lines, problems


def cut_registers(design, other, instances):
    nets = []

    def cut(name, match):
        if name not in instances:
            return None
        body = match.group(3)
        net = connection(body, "Q")
        if not net or connection(body, "Q_N"):
            raise CheckError(f"{name}: no single Q output to cut")
        if f"  wire {net};\n" not in design.text:
            raise CheckError(f"{name}: output {net.strip()} is no plain wire")
        if other.holds(net):
            raise CheckError(f"the other netlist already holds {net.strip()}")
        nets.append(net)
        return ""

    design.edit(cut)
    if len(nets) != len(instances):
        raise CheckError(f"cut registers not found: {len(nets)} of {len(instances)}")
    return nets


# ----------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------

PIN = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")
ADDRESS = re.compile(r"([AB]_(?:BIST_)?)ADDR")
ENABLE = re.compile(r"([AB]_(?:BIST_)?)(MEN|WEN|REN)")
OUTPUT = re.compile(r"[AB]_DOUT")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() + (" " if bit.strip().startswith("\\") else "")
                for bit in expression.strip("{} ").split(",")]
    return [expression.strip() + (" " if expression.startswith("\\") else "")]


def bus(nets):
    return nets[0] if len(nets) == 1 else "{ " + ", ".join(nets) + " }"


# A register of one release alone can name the macro output bit that has
# to drive its data pin, since the sweep sees nothing ahead of a cut.
def check_sources(entries, names, records, design):
    pins = {match.group(2).strip().lstrip("\\"): dict(PIN.findall(match.group(3)))
            for match in INSTANCE.finditer(design.text)}
    problems = []
    for entry in entries:
        if "source" not in entry:
            continue
        for name in names:
            match = re.fullmatch(entry["register"], name)
            if not match:
                continue
            source = match.expand(entry["source"])
            found = re.fullmatch(r"(.+)\.(\w+)\[(\d+)\]", source)
            if not found:
                raise CheckError(f"source {source} of {name} is no macro pin bit")
            box, pin, bit = found.group(1), found.group(2), int(found.group(3))
            data = bits(pins.get(records[name], {}).get("D", ""))
            outputs = bits(pins.get(box, {}).get(pin, ""))
            if len(data) != 1 or bit >= len(outputs) or data[0] != outputs[len(outputs) - 1 - bit]:
                problems.append(f"{name} takes its data from {data[0].strip() or 'nothing'}, not from {source}")
    return problems


# ----------------------------------------------------------------------
# Macros split into banks
# ----------------------------------------------------------------------

# The top address bit of each port selects the bank, so a bank takes the
# port's memory, write and read enables gated by its select. The other
# inputs go to both banks, and each bank drives outputs of its own.
def split_boxes(table, design):
    number = [0]
    lines = []
    problems = []
    split_count = 0

    def net():
        name = f"fold_split_{number[0]}"
        number[0] += 1
        design.add_wire(name)
        return name

    def gate(cell, output_pin, inputs):
        output = net()
        connections = [f"    .{output_pin}({output})"] + [f"    .{pin}({value})" for pin, value in inputs]
        return output, f"  {cell} {output}_gate (\n" + ",\n".join(connections) + "\n  );\n"

    for entry in table["split"]:
        if len(entry["banks"]) != 2:
            raise CheckError(f"split '{entry['box']}' names {len(entry['banks'])} banks, not two")
        found = []

        def split(name, match, entry=entry, found=found):
            box = re.fullmatch(entry["box"], name)
            if not box:
                return None
            pins = {pin: bits(value) for pin, value in PIN.findall(match.group(3))}
            selects = {}
            for pin, nets in pins.items():
                address = ADDRESS.fullmatch(pin)
                if address:
                    selects[address.group(1)] = nets[0]
            text = ""
            for bank, target in enumerate(entry["banks"]):
                instance = box.expand(target)
                if design.holds("\\" + instance + " "):
                    raise CheckError(f"the netlist already holds {instance}")
                connections = []
                for pin, nets in pins.items():
                    enable = ENABLE.fullmatch(pin)
                    if ADDRESS.fullmatch(pin):
                        nets = nets[1:]
                    elif enable:
                        if len(nets) != 1 or enable.group(1) not in selects:
                            raise CheckError(f"{name}: no bank select for {pin}")
                        select = selects[enable.group(1)]
                        if bank:
                            output, cell = gate("sg13g2_and2_1", "X", [("A", nets[0]), ("B", select)])
                        else:
                            output, cell = gate("sg13g2_nor2b_1", "Y", [("A", select), ("B_N", nets[0])])
                        text += cell
                        nets = [output]
                    elif OUTPUT.fullmatch(pin):
                        nets = [net() for _ in nets]
                    connections.append(f"    .{pin}({bus(nets)})")
                text += f"  {entry['cell']} \\{instance}  (\n" + ",\n".join(connections) + "\n  );\n"
                lines.append(f"split     {name} -> {instance}")
            found.append(name)
            return text

        design.edit(split)
        split_count += len(found)
        if len(found) != entry["count"]:
            problems.append(f"split '{entry['box']}': {len(found)} macros, {entry['count']} listed")
    return split_count, lines, problems


# ----------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------

# enable pins of the kit's clock gates, ORed into the latched enable
GATE_ENABLES = {"sg13g2_slgcp_1": ("GATE", "SCE"), "sg13g2_lgcp_1": ("GATE",)}


def net_pattern(net):
    net = net.strip()
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$\[])")


# A register clocked by a gate's GCLK loads D exactly on the edges of the
# gate's clock at which the latched enable is 1, so it is rewired to that
# clock with D replaced by enable ? D : Q, and the gate is removed. A gate
# behind a gate takes the AND of both enables. Any other load of a gated
# clock fails, since it has no data pin to hold.
def open_clock_gates(design, label):
    gates = {}
    for match in INSTANCE.finditer(design.text):
        if match.group(1) not in GATE_ENABLES:
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        enables = [pins[pin] for pin in GATE_ENABLES[match.group(1)] if pins.get(pin, "").strip()]
        if not pins.get("CLK", "").strip() or not pins.get("GCLK", "").strip() or not enables:
            raise CheckError(f"{label}: clock gate {name} lacks CLK, GCLK or an enable")
        gates[name] = {"clock": pins["CLK"], "output": pins["GCLK"], "enables": enables}
    by_output = {gate["output"].strip(): name for name, gate in gates.items()}
    if len(by_output) != len(gates):
        raise CheckError(f"{label}: two clock gates drive one net")

    if design.holds("fold_enable_") or design.holds("fold_hold_"):
        raise CheckError(f"{label}: netlist already holds fold_enable_ or fold_hold_ names")
    number = [0]
    cells = []

    def gate_cell(cell, output, inputs):
        connections = [f"    .X({output})"] + [f"    .{pin}({value})" for pin, value in inputs]
        cells.append(f"  {cell} {output}_cell (\n" + ",\n".join(connections) + "\n  );\n")

    def new_net(prefix):
        net = f"{prefix}_{number[0]}"
        number[0] += 1
        design.add_wire(net)
        return net

    # source clock and enable of each gate, through its chain
    resolved = {}

    def resolve(name, chain=()):
        if name in chain:
            raise CheckError(f"{label}: clock gates in a loop: {' -> '.join(chain + (name,))}")
        if name in resolved:
            return resolved[name]
        gate = gates[name]
        enable = gate["enables"][0]
        for extra in gate["enables"][1:]:
            net = new_net("fold_enable")
            gate_cell("sg13g2_or2_1", net, [("A", enable), ("B", extra)])
            enable = net
        clock = gate["clock"]
        parent = by_output.get(clock.strip())
        depth = 1
        if parent is not None:
            clock, parent_enable, parent_depth = resolve(parent, chain + (name,))
            net = new_net("fold_enable")
            gate_cell("sg13g2_and2_1", net, [("A", parent_enable), ("B", enable)])
            enable = net
            depth = parent_depth + 1
        resolved[name] = (clock, enable, depth)
        return resolved[name]

    for name in gates:
        resolve(name)

    opened = {name: 0 for name in gates}

    def rewire(name, match):
        if match.group(1) in GATE_ENABLES:
            gates[name]["removed"] = True
            return ""
        body = match.group(3)
        pins = dict(PIN.findall(body))
        gated = {pin: by_output[value.strip()] for pin, value in pins.items() if value.strip() in by_output}
        if not gated:
            return None
        if set(gated) != {"CLK"} or not pins.get("D", "").strip() or not pins.get("Q", "").strip():
            pin, gate = next(iter(gated.items()))
            raise CheckError(f"{label}: {name}.{pin} takes the gated clock of {gate}, "
                             f"and only a register's clock can stand behind a gate")
        clock, enable, _ = resolved[gated["CLK"]]
        held = new_net("fold_hold")
        cells.append(f"  sg13g2_mux2_1 {held}_cell (\n    .X({held}),\n    .A0({pins['Q']}),\n"
                     f"    .A1({pins['D']}),\n    .S({enable})\n  );\n")
        body = re.sub(r"\.CLK\([^()]*\)", lambda _: f".CLK({clock})", body, count=1)
        body = re.sub(r"\.D\((?:[^()]|\([^()]*\))*\)", lambda _: f".D({held})", body, count=1)
        opened[gated["CLK"]] += 1
        return match.group(0).replace(match.group(3), body, 1)

    design.edit(rewire)
    if not all(gate.get("removed") for gate in gates.values()):
        raise CheckError(f"{label}: clock gates not removed")

    if cells:
        head = re.search(r"^module %s\(" % re.escape(design.top), design.text, re.M)
        end = design.text.index("\nendmodule", head.end()) + 1
        design.text = design.text[:end] + "".join(cells) + design.text[end:]

    # nothing but its declaration may still name a gated clock
    for name, gate in gates.items():
        net = gate["output"].strip()
        declaration = re.compile(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", re.M)
        if net_pattern(net).search(declaration.sub("", design.text, count=1)):
            raise CheckError(f"{label}: the gated clock {net} of {name} is read outside a register's clock pin")

    # source clocks by the cell that drives them, for the report
    roots = {clock.strip() for clock, _, _ in resolved.values()}
    drivers = {}
    for match in INSTANCE.finditer(design.text):
        for pin, value in PIN.findall(match.group(3)):
            if pin in ("X", "Y") and value.strip() in roots:
                drivers[value.strip()] = match.group(2).strip().lstrip("\\")

    lines = []
    for name in sorted(gates):
        clock, _, depth = resolved[name]
        source = drivers.get(clock.strip(), clock.strip())
        chain = f", behind {depth - 1} more" if depth > 1 else ""
        lines.append(f"opened    {label} {name}: {opened[name]} registers on {source}{chain}")
    return len(gates), sum(opened.values()), lines


def prepare(args):
    table = load_table(args.table)
    old, new = releases(table)
    golden_records = read_registers(args.golden_registers)
    candidate_records = read_registers(args.candidate_registers)
    renames, cuts, dropped, lines, problems = pair_registers(table, golden_records, candidate_records)

    golden = Netlist(args.golden, args.top)
    candidate = Netlist(args.candidate, args.top)
    gate_counts = {}
    for release, design in ((old, golden), (new, candidate)):
        count, registers, gate_lines = open_clock_gates(design, release)
        gate_counts[release] = (count, registers)
        lines += gate_lines
    problems += check_sources(table["added"], cuts, candidate_records, candidate)
    problems += check_sources(table["removed"], dropped, golden_records, golden)

    # renamed registers take their new instance name
    instance_names = {golden_records[name]: candidate_records[target] for name, target in renames.items()}

    # A register that moves behind a clock gate loses its enable and the
    # enable's mark in the cell suffix, so it takes the candidate's name.
    resuffixed = {golden_records[name]: candidate_records[name]
                  for name in sorted(set(golden_records) & set(candidate_records))
                  if golden_records[name] != candidate_records[name]
                  and plain_name(golden_records[name]) == plain_name(candidate_records[name])}
    instance_names.update(resuffixed)
    for instance in instance_names.values():
        if golden.holds("\\" + instance + " "):
            raise CheckError(f"golden netlist already holds {instance}")
    renamed = set()

    def rename(name, match):
        if name not in instance_names:
            return None
        renamed.add(name)
        return match.group(0).replace(match.group(2), "\\" + instance_names[name] + " ", 1)

    golden.edit(rename)
    if renamed != set(instance_names):
        raise CheckError(f"renamed instances not found: {sorted(set(instance_names) - renamed)}")

    # registers of one release alone become inputs of both designs
    nets = cut_registers(candidate, golden, {candidate_records[name] for name in cuts})
    nets += cut_registers(golden, candidate, {golden_records[name] for name in dropped})
    for net in nets:
        golden.add_input(net)
        candidate.add_input(net)

    split_count, split_lines, split_problems = split_boxes(table, candidate)
    lines += split_lines
    problems += split_problems

    os.makedirs(args.out, exist_ok=True)
    golden.write(os.path.join(args.out, "golden.v"))
    candidate.write(os.path.join(args.out, "candidate.v"))
    legend = [f"# {entry.get('register', entry.get('golden', entry.get('box')))}: {entry['reason']}"
              for entry in table["added"] + table["removed"] + table["renamed"] + table["split"]]
    with open(args.report, "w") as report:
        report.write("\n".join(legend + lines + [f"PROBLEM   {line}" for line in problems]) + "\n")

    split = f", {split_count} macros of {new} split in two" if table["split"] else ""
    print(f"registers: {len(golden_records)} in {old}, {len(candidate_records)} in {new}, "
          f"{len(renames)} renamed, {len(resuffixed)} with another cell suffix, {len(cuts)} of {new} alone, "
          f"{len(dropped)} of {old} alone{split}")
    print("clock gates taken as enables: " + ", ".join(
        f"{count} in {release} ({registers} registers)" for release, (count, registers) in gate_counts.items()))
    for line in problems:
        print(f"FAIL {line}")
    return 1 if problems else 0


# ----------------------------------------------------------------------
# Points of the sweep
# ----------------------------------------------------------------------

def read_report(path):
    if not os.path.exists(path):
        raise CheckError(f"no report {path}")
    with open(path) as source:
        report = json.load(source)
    for key in ("verdict", "exit_code", "designs"):
        if key not in report:
            raise CheckError(f"{path} has no {key}")
    return report


def bench_tests(design_path):
    with open(design_path) as source:
        plusargs = json.load(source)["bench"]["plusargs"]
    names = set()
    for line in plusargs:
        names.update(word.split("=", 1)[1] for word in line.split() if word.startswith("+test="))
    return names


UNIT_RUN = re.compile(r'^\s*"(\w+) (\w+) [^"]+"\s*$', re.M)


# A unit run is named by its bench and by its file list, as in list_tb.
def unit_benches(path):
    with open(path) as source:
        runs = UNIT_RUN.findall(source.read())
    names = {bench for bench, _ in runs} | {f"{files}_tb" for _, files in runs}
    if not names:
        raise CheckError(f"{path}: no unit bench runs found")
    return names


def named_points(report):
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if len(reasons) != 1:
        raise CheckError(f"the sweep gives {len(reasons)} lists of points left, not one")
    objects = reasons[0]["objects"]
    if reasons[0]["objects_count"] != len(objects):
        raise CheckError(f"the sweep lists {len(objects)} of its {reasons[0]['objects_count']} points left")
    names, unparsed = set(), []
    for item in objects:
        kind, _, point = item.partition(" ")
        point = re.sub(r":clear or preset$", ":clear", point)
        if kind == "differs" and point:
            names.add(plain_name(point))
        else:
            unparsed.append(item)
    return names, unparsed


def match_point(table, point, leaves):
    def found(match, names):
        names = names if isinstance(names, list) else [names]
        return any(match.expand(name) in leaves for name in names)

    for entry in table["differs"]:
        match = re.fullmatch(entry["point"], point)
        if not match or not all(found(match, names) for names in entry.get("through", [])):
            continue
        if "correspond" in entry:
            sides = [{tuple(sorted(hit.groupdict().items()))
                      for hit in (re.fullmatch(pattern, leaf) for leaf in leaves) if hit}
                     for pattern in entry["correspond"]]
            if not sides[0] & sides[1]:
                continue
        if all(leaves.get(match.expand(name)) == value for name, value in entry.get("where", {}).items()):
            return entry
    return None


# The diagnosis gives counterexamples for only part of a long list of
# points. Those that have one are judged, cut and carried into another
# sweep, which gives the next part, until no point is left without one.
def load_carried(path):
    if not path:
        return {"differing": None, "cuts": [], "lines": [], "problems": []}
    with open(path) as source:
        carried = json.load(source)
    if set(carried) != {"differing", "cuts", "lines", "problems"}:
        raise CheckError(f"{path}: carried points with keys {sorted(carried)}")
    return carried


def judge(args):
    table = load_table(args.table)
    report = read_report(args.report)
    new = releases(table)[1]
    carried = load_carried(args.carried)
    problems = []

    known = bench_tests(args.design)
    units = unit_benches(args.units)
    for kind in KINDS:
        for entry in table[kind]:
            for test in entry.get("tests", []):
                if test not in known:
                    problems.append(f"{kind} entry names bench test {test}, which the bench does not run")
            for bench in entry.get("units", []):
                if bench not in units:
                    problems.append(f"{kind} entry names unit bench {bench}, which {args.units} does not run")

    if report["verdict"] == "EQUIVALENT":
        failing, undecided, unmatched, open_points = [], 0, [], []
        named, unparsed = set(), []
    else:
        if "diagnosis" not in report:
            raise CheckError(f"{args.report}: {report['verdict']} with no diagnosis")
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        undecided = diagnosis["undecided"]
        unmatched = diagnosis["unmatched"]
        open_points = diagnosis["open"]
        if diagnosis["failing_found"] != len(failing):
            problems.append(f"{diagnosis['failing_found']} points differ, {len(failing)} of them reported")
        named, unparsed = named_points(report)

    # The diagnosis pairs registers by behaviour as well as by name, and it
    # was seen to leave out a point that differs under the names alone.
    diagnosed = {plain_name(point["golden"]) for point in failing}
    uncaused = named - diagnosed
    for item in unparsed:
        problems.append(f"unparsed point of the sweep: {item}")
    for name in sorted(uncaused):
        problems.append(f"{name} differs under the pairs of names, with no counterexample in the diagnosis")
    for name in sorted(diagnosed - named):
        problems.append(f"{name} differs in the diagnosis alone, not under the pairs of names")

    compared = report["designs"][0]["compare_points"]["common"]
    for design in report["designs"]:
        counts = design["compare_points"]
        if counts["one_sided"] or counts["open"] or counts["broken"] or counts["common"] != compared:
            problems.append(f"{design['role']} has points that the other lacks: {counts}")
        skipped = {kind: number for kind, number in counts.get("skipped", {}).items() if number}
        if skipped:
            problems.append(f"{design['role']} has points left out: {skipped}")
    found = {entry["name"]: [] for entry in table["differs"]}
    lines = list(carried["lines"])
    carried_problems = list(carried["problems"])
    cuts = []
    unlisted = 0
    for golden, candidate, name in carried["cuts"]:
        if name is None:
            unlisted += 1
        elif name in found:
            found[name].append(plain_name(golden))
        else:
            raise CheckError(f"carried point {golden} names entry {name}, which the table lacks")
        cuts.append((golden, candidate))
        if plain_name(golden) in named | diagnosed:
            problems.append(f"carried point {plain_name(golden)} differs again after its cut")
    new_cuts = []
    for point in failing:
        golden = plain_name(point["golden"])
        candidate = plain_name(point["candidate"])
        leaves = {leaf_name(name): value for name, value in point.get("leaves", {}).items()}
        entry = match_point(table, golden, leaves) if golden == candidate else None
        if entry is None:
            problems.append(f"unlisted difference {golden} ({new} {candidate}), values {point.get('values')}, "
                            f"leaves {sorted(leaves)}")
            lines.append(f"UNLISTED  {golden}")
            unlisted += 1
            if golden == candidate:
                cuts.append((point["golden"], point["candidate"]))
                new_cuts.append([point["golden"], point["candidate"], None])
            continue
        found[entry["name"]].append(golden)
        lines.append(f"differs   {golden:60s} {entry['name']}")
        cuts.append((point["golden"], point["candidate"]))
        new_cuts.append([point["golden"], point["candidate"], entry["name"]])

    # Another round while the diagnosis still gives counterexamples. An
    # unlisted point is cut as well, so that the rounds go on to count
    # every point, and its problem is kept for the last round.
    later = ("with no counterexample in the diagnosis", "of them reported", "unlisted difference ")
    others = [line for line in problems if not any(text in line for text in later)]
    if uncaused and new_cuts and not others and not undecided and not open_points and not unmatched \
            and not args.single:
        differing = carried["differing"] if carried["differing"] is not None else len(named | diagnosed)
        kept = carried_problems + [line for line in problems if line.startswith("unlisted difference ")]
        with open(args.carry, "w") as target:
            json.dump({"differing": differing, "cuts": carried["cuts"] + new_cuts, "lines": lines,
                       "problems": kept}, target)
        print(f"round: {len(new_cuts)} points with counterexamples cut, {len(uncaused)} left for another sweep")
        args.out = args.next
        write_cut_netlists(args, cuts)
        return 3
    problems = carried_problems + problems

    if undecided:
        problems.append(f"{undecided} points undecided")
    for point in open_points:
        problems.append(f"open point {point}")
    for register in unmatched:
        problems.append(f"register without partner: {register}")
    for entry in table["differs"]:
        if not found[entry["name"]] and not any(re.fullmatch(entry["point"], name) for name in uncaused):
            problems.append(f"stale entry {entry['name']}: no point of '{entry['point']}' differs")
        elif "count" in entry and len(found[entry["name"]]) != entry["count"]:
            problems.append(f"entry {entry['name']}: {len(found[entry['name']])} points differ, {entry['count']} listed")

    legend = [f"# {entry['name']}: {entry['reason']}" for entry in table["differs"]]
    with open(args.points, "w") as target:
        target.write("\n".join(legend + lines + [f"PROBLEM   {line}" for line in problems]) + "\n")

    # A point that differs under the pairs of names alone, with no
    # counterexample in the diagnosis, differs but is neither listed nor
    # unlisted.
    differing = len(named | diagnosed) if carried["differing"] is None else carried["differing"]
    listed = sum(len(points) for points in found.values())
    print(f"points: {compared} compared, {compared - differing - undecided} equal, {differing} differ, "
          f"{undecided} undecided, {listed} listed, {unlisted} unlisted, "
          f"{len(uncaused)} with no counterexample, {len(open_points)} open")
    for entry in table["differs"]:
        print(f"  {len(found[entry['name']]):5d}  {entry['name']:18s} {entry['reason']}")
    for line in problems:
        print(f"FAIL {line}")
    if problems:
        return 1

    # listed points are cut to common inputs for the proof of the rest
    write_cut_netlists(args, cuts)
    return 0


def write_cut_netlists(args, cuts):
    golden = Netlist(os.path.join(args.netlists, "golden.v"), args.top)
    candidate = Netlist(os.path.join(args.netlists, "candidate.v"), args.top)
    if golden.holds("fold_cut_") or candidate.holds("fold_cut_"):
        raise CheckError("netlists already hold fold_cut_ names")

    for design, side in ((golden, 0), (candidate, 1)):
        pins = {}
        for number, pair in enumerate(cuts):
            if ":" in pair[side]:
                instance, kind = pair[side].rsplit(":", 1)
                pin = CUT_PINS.get(kind)
            else:
                instance, pin = pair[side].rsplit(".", 1)
            if not pin or not re.fullmatch(r"\w+", pin):
                raise CheckError(f"no pin to cut for point {pair[side]}")
            pins.setdefault(instance, []).append((pin, f"fold_cut_{number}"))
        done = set()

        def cut_pins(name, match, pins=pins, done=done):
            if name not in pins:
                return None
            body = match.group(3)
            for pin, net in pins[name]:
                body, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", body, count=1)
                if count != 1:
                    raise CheckError(f"{name} has no pin {pin}")
            done.add(name)
            return match.group(0).replace(match.group(3), body, 1)

        design.edit(cut_pins)
        if done != set(pins):
            raise CheckError(f"instances not found for cut points: {sorted(set(pins) - done)[:5]}")
        for number in range(len(cuts)):
            design.add_input(f"fold_cut_{number}")

    os.makedirs(args.out, exist_ok=True)
    golden.write(os.path.join(args.out, "golden.v"))
    candidate.write(os.path.join(args.out, "candidate.v"))


# ----------------------------------------------------------------------
# Proof of the remaining points
# ----------------------------------------------------------------------

def confirm(args):
    report = read_report(args.report)
    registers = report.get("registers")
    comparison = report.get("comparison", {})
    problems = []
    if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
        problems.append(f"proof of the remaining points: {report['verdict']} ({report.get('why', '')})")
    elif registers is None:
        problems.append("report has no register pairing")
    else:
        if registers["unpaired"] != [0, 0] or registers["clones"] or registers["turned_count"] \
                or registers["renamed_count"]:
            problems.append(f"registers not paired one to one by name: {registers}")
        if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
            problems.append(f"compare points left out: {comparison}")
    if not problems:
        print(f"proof: {comparison['compare_points_compared']} compare points equal with the listed points cut, "
              f"{registers['paired']} registers paired by name")
    for line in problems:
        print(f"FAIL {line}")
    return 1 if problems else 0


def baseline(args):
    table = load_table(args.table)
    print(table["baseline"]["commit"], table["baseline"].get("design", "design.json"), *releases(table))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("baseline")
    command.add_argument("--table", required=True)
    command.set_defaults(run=baseline)

    command = commands.add_parser("prepare")
    command.add_argument("--table", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--golden", required=True)
    command.add_argument("--candidate", required=True)
    command.add_argument("--golden-registers", required=True)
    command.add_argument("--candidate-registers", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=prepare)

    command = commands.add_parser("judge")
    command.add_argument("--table", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--units", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--netlists", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--next", required=True, help="netlists of the next sweep, where a round is left")
    command.add_argument("--carried", help="points cut in the rounds before")
    command.add_argument("--carry", required=True, help="points cut so far, for the next round")
    command.add_argument("--single", action="store_true", help="judge this sweep alone, with no other round")
    command.set_defaults(run=judge)

    command = commands.add_parser("confirm")
    command.add_argument("--report", required=True)
    command.set_defaults(run=confirm)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (CheckError, KeyError, TypeError, ValueError, OSError) as error:
        print(f"FAIL fold points: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
