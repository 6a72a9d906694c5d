#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_lef.py    Hand-off abstract against the final layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from defread import ParseError, read_def

TOLERANCE = 0.0005


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what, detail=""):
        print(f"{'pass' if ok else 'FAIL':4}  {what:48} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_abstract(path):
    """Size, pins and obstructions of the one macro in a LEF file."""
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro["name"] is not None:
                    raise ParseError(f"{path}:{number}: a second macro {words[1]}")
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": "", "use": "", "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif keyword == "OBS":
                in_obs = True
                pin = None
                layer = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs"].setdefault(layer, [])
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"][layer].append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise ParseError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path}: no macro with a size")
    return macro


def supply_shapes(path, units):
    """Absolute shapes of the special pins in the DEF's PINS section."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise ParseError(f"{path}: no PINS section")
    shapes = {}
    for entry in section.group(1).split(";"):
        if "+ SPECIAL" not in entry:
            continue
        name = entry.split()[1]
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if place is None:
                raise ParseError(f"{path}: pin {name} has a port without a place")
            if place.group(3) != "N":
                raise ParseError(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                lx, ly, ux, uy = (int(value) for value in corners)
                box = ((x + lx) / units, (y + ly) / units, (x + ux) / units, (y + uy) / units)
                shapes.setdefault(name, []).append((layer, box))
    return shapes


def signal_shapes(path, units):
    """Absolute shapes of the signal pins, by name."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    shapes = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if place is None or found is None:
            raise ParseError(f"{path}: pin {words[1]} has no shape placed N")
        x, y = int(place.group(1)), int(place.group(2))
        lx, ly, ux, uy = (int(value) for value in found.groups()[1:])
        shapes[words[1]] = (found.group(1),
                            ((x + lx) / units, (y + ly) / units, (x + ux) / units, (y + uy) / units))
    return shapes


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def same_box(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > TOLERANCE and dy > TOLERANCE else 0.0


def union_area(boxes, clip):
    """Area of the union of boxes within clip, on the grid of their edges."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3]))
             for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def side_of(box, die):
    """Die edge that a pin shape touches, or None."""
    touching = [side for side, ok in (
        ("west", abs(box[0] - die[0]) <= TOLERANCE),
        ("east", abs(box[2] - die[2]) <= TOLERANCE),
        ("south", abs(box[1] - die[1]) <= TOLERANCE),
        ("north", abs(box[3] - die[3]) <= TOLERANCE)) if ok]
    return touching[0] if len(touching) == 1 else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply-layer", default="TopMetal1")
    args = parser.parse_args()

    report = Report()
    try:
        design = read_def(args.def_file)
        macro = read_abstract(args.lef)
        supplies = supply_shapes(args.def_file, design.units)
        signals = signal_shapes(args.def_file, design.units)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL  reading the views: {error}")
        print("0 passed, 1 failed")
        return 1

    units = design.units
    die = tuple(value / units for value in design.die)

    # Outline
    report.check(same_box((0.0, 0.0) + macro["size"], die), "size equals the die",
                 f"{macro['size'][0]:.3f} x {macro['size'][1]:.3f} um")

    # Signal pins
    lef_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    absent = sorted(set(signals) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(signals))
    report.check(not absent, "every signal pin of the layout is in the LEF",
                 f"{len(signals)} pins" + (f", missing {', '.join(absent[:8])}" if absent else ""))
    report.check(not extra, "no signal pin that the layout lacks", ", ".join(extra[:8]))

    wrong = []
    sides = {}
    for name in sorted(set(signals) & set(lef_pins)):
        layer, box = signals[name]
        pin = lef_pins[name]
        direction = design.pins[name].direction
        side = side_of(box, die)
        sides[side] = sides.get(side, 0) + 1
        if side is None:
            wrong.append(f"{name} off the die edge in the layout")
        elif len(pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes")
        elif pin["shapes"][0][0] != layer:
            wrong.append(f"{name} on {pin['shapes'][0][0]}, layout {layer}")
        elif side_of(pin["shapes"][0][1], die) != side:
            wrong.append(f"{name} on the {side_of(pin['shapes'][0][1], die)} edge, layout {side}")
        elif not same_box(pin["shapes"][0][1], box):
            wrong.append(f"{name} at {pin['shapes'][0][1]}, layout {box}")
        elif pin["direction"] != direction:
            wrong.append(f"{name} {pin['direction']}, layout {direction}")
    counts = ", ".join(f"{count} {side}" for side, count in sorted(sides.items(), key=str))
    report.check(not wrong, "each on its layer, edge and place", "; ".join(wrong[:4]) or counts)

    # Supply straps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        drawn = supplies.get(net, [])
        if pin is None:
            report.check(False, f"{net} is a pin", "missing")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        unmatched = [box for layer, box in drawn
                     if not any(same_box(box, shape) for _, shape in pin["shapes"])]
        report.check(pin["use"] == use and layers == {args.supply_layer} and drawn
                     and len(pin["shapes"]) == len(drawn) and not unmatched,
                     f"{net} straps are pins on {args.supply_layer}",
                     f"USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(sorted(layers))}, "
                     f"layout {len(drawn)}, {len(unmatched)} unmatched")

    # Keep-out, the placement blockage at the die's north-east corner;
    # others lie inside the block
    at_corner = [rect for rect in design.placement_blockages
                 if rect[1][0] / units >= die[2] - 0.001 and rect[1][1] / units >= die[3] - 0.001]
    if len(at_corner) != 1:
        report.check(False, "one keep-out in the layout's north-east corner",
                     f"{len(at_corner)} of {len(design.placement_blockages)} placement blockages there")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    corners = at_corner[0]
    keepout = (corners[0][0] / units, corners[0][1] / units, corners[1][0] / units, corners[1][1] / units)
    blocked = sorted({layer for layer, _ in design.routing_blockages})

    inside = [f"OBS on {layer}" for layer, boxes in macro["obs"].items()
              if any(overlap_area(box, keepout) > 0 for box in boxes)]
    inside += [f"pin {name}" for name, pin in macro["pins"].items()
               if any(overlap_area(box, keepout) > 0 for _, box in pin["shapes"])]
    report.check(not inside, "the keep-out is free of obstructions and pins",
                 ", ".join(inside[:6]) or "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*keepout))

    # Obstructions
    report.check(bool(blocked), "the layout blocks layers in the keep-out", ", ".join(blocked))
    target = (die[2] - die[0]) * (die[3] - die[1]) - overlap_area(keepout, die)
    for layer in blocked:
        boxes = macro["obs"].get(layer, [])
        covered = union_area(boxes, die) - union_area(boxes, keepout)
        report.check(abs(covered - target) <= 1.0, f"{layer} obstructed outside the keep-out",
                     f"{covered:,.0f} of {target:,.0f} um2")
    others = sorted(set(macro["obs"]) - set(blocked))
    report.check(not others, "no obstruction on other layers", ", ".join(others))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
