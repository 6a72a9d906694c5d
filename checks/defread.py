# ----------------------------------------------------------------------------
# defread.py    Minimal DEF and LEF reader for the project's checks
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field


class ParseError(Exception):
    pass


@dataclass
class Macro:
    name: str
    cls: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    cell: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    x: float
    y: float
    layer: str


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)
    soft_blockages: list = field(default_factory=list)
    routing_blockages: list = field(default_factory=list)
    wire_layers: dict = field(default_factory=dict)


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1], "", 0.0, 0.0)
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macro.cls:
                    macro.cls = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = {}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro.pins[pin]["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    corners = [float(word) for word in words[1:] if word != ";"][-4:]
                    macro.pins[pin].setdefault("rects", []).append(tuple(corners))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                        pin = None
    return macros


# DEF statements, split on ';' with the section kept
def _statements(text):
    section = None
    for raw in text.split(";"):
        words = raw.split()
        while words and words[0] == "END" and len(words) >= 2:
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                        "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS",
                        "FILLS", "PROPERTYDEFINITIONS") and len(words) >= 2 and words[1].isdigit():
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] == "PROPERTYDEFINITIONS":
            section = "PROPERTYDEFINITIONS"
            continue
        yield section, words


def _points(words):
    values = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            try:
                values.append((float(words[index + 1]), float(words[index + 2])))
            except ValueError:
                pass
    return values


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)

    for section, words in _statements(text):
        if section is None:
            if words[0] == "UNITS" and len(words) >= 4:
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = _points(words)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design.rows.append((words[2], float(words[3]), float(words[4]), words[5],
                                    int(words[7]), int(words[9]), float(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            name, cell = words[1], words[2]
            status = "UNPLACED"
            x = y = 0.0
            orient = "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x = float(words[index + 2])
                    y = float(words[index + 3])
                    orient = words[index + 5]
            design.components[name] = Component(name, cell, status, x, y, orient)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            net = direction = layer = ""
            x = y = None
            for index, word in enumerate(words):
                if word == "NET":
                    net = words[index + 1]
                elif word == "DIRECTION":
                    direction = words[index + 1]
                elif word == "LAYER" and not layer:
                    layer = words[index + 1]
                elif word in ("PLACED", "FIXED") and x is None:
                    x = float(words[index + 2])
                    y = float(words[index + 3])
            if x is None:
                raise ParseError(f"pin {name} is not placed")
            design.pins[name] = Pin(name, net, direction, x, y, layer)
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design.nets[name] = connections
            layer = None
            for word_index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and word_index + 1 < len(words):
                    layer = words[word_index + 1]
                    design.wire_layers.setdefault(layer, set()).add(name)
        elif section == "BLOCKAGES" and words[0] == "-":
            rect = _points(words)
            if words[1] == "PLACEMENT" and "SOFT" in words:
                design.soft_blockages.append(rect)
            elif words[1] == "PLACEMENT":
                design.placement_blockages.append(rect)
            elif words[1] == "LAYER":
                design.routing_blockages.append((words[2], rect))
    return design
