#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib

from defread import ParseError, read_def, read_lef


class Report:
    """Counts items. An item named in listed fails as a listed miss, under
    its key of the pending list, and fails outright once it passes, so that
    a closed miss leaves the list."""

    def __init__(self, listed=None):
        self.passed = 0
        self.failed = 0
        self.missed = 0
        self.listed = listed or {}

    def check(self, ok, what, detail=""):
        key = next((key for item, key in self.listed.items() if what.startswith(item)), None)
        if key and not ok:
            print(f"miss  {what:44} {detail} (listed as {key})")
            self.missed += 1
            return
        if key:
            print(f"FAIL  {what:44} {detail} (passes, but listed as {key})")
            self.failed += 1
            return
        state = "pass" if ok else "FAIL"
        print(f"{state:4}  {what:44} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def listed_items(entries, pending):
    """ITEM=KEY pairs, each KEY a row of the pending list"""
    listed = {}
    keys = pending_keys(pending)
    for entry in entries:
        item, _, key = entry.partition("=")
        if not item or key not in keys:
            raise SystemExit(f"floorplan: FAIL, --listed {entry}: no row {key!r} in {pending}")
        listed[item] = key
    return listed


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(component, macro, units):
    x = component.x / units
    y = component.y / units
    if component.orient in ("N", "S", "FN", "FS"):
        return (x, y, x + macro.width, y + macro.height)
    return (x, y, x + macro.height, y + macro.width)


def side_of(pin, die, units):
    # die in um
    x = pin.x / units
    y = pin.y / units
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------------
# Outline, utilization and keep-out
# ----------------------------------------------------------------------------

def check_outline(design, macros, targets, report):
    units = design.units
    die = tuple(v / units for v in design.die)
    if not design.rows:
        report.check(False, "core rows present", "no ROW in the DEF")
        return None
    core_x0 = min(r[1] for r in design.rows) / units
    core_y0 = min(r[2] for r in design.rows) / units
    core_x1 = max(r[1] + r[4] * r[6] for r in design.rows) / units
    row_height = macros_site_height(design, macros)
    core_y1 = max(r[2] for r in design.rows) / units + row_height
    core = (core_x0, core_y0, core_x1, core_y1)
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0

    outline = targets["outline"]
    aspect = core_height / core_width
    report.check(abs(aspect - outline["aspect"]) <= outline["aspect_tolerance"],
                 "core aspect ratio (height / width)", f"{aspect:.3f} against {outline['aspect']}")

    # A cell that abuts the keep-out must not count as inside it, so the
    # corner is taken to the DEF grid and the test allows half a grid step.
    keepout_side = (die[2] - die[0]) * outline["keepout_fraction"]
    keepout = tuple(round(v * units) / units for v in (die[2] - keepout_side, die[3] - keepout_side, die[2], die[3]))
    inner = (keepout[0] + 0.5 / units, keepout[1] + 0.5 / units, keepout[2], keepout[3])
    print(f"      die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, core {core_width:.1f} x {core_height:.1f} um, "
          f"keep-out {keepout_side:.1f} um square")

    # keep-out blockages
    placement_ok = any(_covers(rect, keepout, units) for rect in design.placement_blockages)
    report.check(placement_ok, "placement blockage over the keep-out")
    for layer in outline["keepout_layers"]:
        covered = any(name == layer and _covers(rect, keepout, units) for name, rect in design.routing_blockages)
        report.check(covered, f"routing blockage over the keep-out on {layer}")

    # nothing placed in the keep-out
    intruders = []
    cell_area = 0.0
    macro_area = 0.0
    excluded = [re.compile(p) for p in targets["utilization"]["excluded_cells"]]
    for component in design.components.values():
        macro = macros.get(component.cell)
        if macro is None:
            raise ParseError(f"no LEF for cell {component.cell}")
        box = cell_box(component, macro, units)
        if overlap(box, inner):
            intruders.append(component.name)
        if macro.cls.startswith("BLOCK"):
            macro_area += macro.width * macro.height
        elif not any(p.search(component.cell) for p in excluded):
            cell_area += macro.width * macro.height
    report.check(not intruders, "no cell or macro in the keep-out", ", ".join(intruders[:5]))

    # utilization as the specification defines it
    keepout_in_core = max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0])) * \
        max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1]))
    free = core_width * core_height - keepout_in_core
    utilization = 100.0 * (cell_area + macro_area) / free
    # A placed layout lacks the clock trees and the later repairs, and is
    # held to the band that the targets give for placement, where they do
    limits = targets["utilization"]
    low, high, stage = limits["min_pct"], limits["max_pct"], ""
    if targets.get("placed_stage") and "placed_min_pct" in limits:
        low, high, stage = limits["placed_min_pct"], limits["placed_max_pct"], " at placement"
    report.check(low <= utilization <= high,
                 f"utilization{stage} (cells and SRAMs over core less keep-out)",
                 f"{utilization:.1f}% in [{low}, {high}] "
                 f"(cells {cell_area:.0f} um2, SRAM {macro_area:.0f} um2)")
    return die, core, keepout


def macros_site_height(design, macros):
    site = design.rows[0][0]
    for macro in macros.values():
        if macro.name == site:
            return macro.height
    heights = sorted({round((b[2] - a[2]) / design.units, 3) for a, b in zip(design.rows, design.rows[1:]) if b[2] > a[2]})
    return heights[0] if heights else 3.78


def _covers(rect, box, units):
    if len(rect) < 2:
        return False
    x0, y0 = rect[0][0] / units, rect[0][1] / units
    x1, y1 = rect[1][0] / units, rect[1][1] / units
    return x0 <= box[0] + 0.5 and y0 <= box[1] + 0.5 and x1 >= box[2] - 0.5 and y1 >= box[3] - 0.5


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(design, targets, outline, report):
    die, core, keepout = outline
    sides = targets["pins"]["sides"]
    wrong = []
    unmatched = []
    for pin in design.pins.values():
        if pin.net in ("VDD", "VSS") or pin.name in ("VDD", "VSS"):
            continue
        side = side_of(pin, die, design.units)
        expected = None
        for pattern, wanted in sides.items():
            if fnmatch.fnmatchcase(pin.name, pattern):
                expected = wanted
                break
        if expected is None:
            unmatched.append(pin.name)
        elif side != expected:
            wrong.append(f"{pin.name} on {side}")
    report.check(not unmatched, "every signal pin has a side target", ", ".join(unmatched[:5]))
    report.check(not wrong, "pins on their sides", ", ".join(wrong[:5]))

    # lane order along the east edge, under the keep-out
    lane_y = {}
    for pin in design.pins.values():
        match = re.fullmatch(r"lane_word\[(\d+)\]", pin.name)
        if match:
            lane_y.setdefault(int(match.group(1)) // 20, []).append(pin.y / design.units)
    order = [max(lane_y[n]) < min(lane_y[n + 1]) for n in sorted(lane_y)[:-1]]
    report.check(bool(lane_y) and all(order), "lanes in order from the south",
                 f"{len(lane_y)} lanes")
    top = max((max(v) for v in lane_y.values()), default=0.0)
    report.check(top <= keepout[1], "lane pins below the keep-out", f"highest {top:.1f} um, keep-out from {keepout[1]:.1f} um")


# ----------------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------------

# Edge of the die that a placed macro's signal pins face, from the pin
# shapes of its LEF. Only the orientations of a column of facing SRAMs
# are read.
def pin_edge(component, macro):
    shapes = [rect for info in macro.pins.values() if info.get("use", "SIGNAL") not in ("POWER", "GROUND")
              for rect in info.get("rects", [])]
    if not shapes:
        return None
    reach = 1.0
    edges = set()
    for x0, y0, x1, y1 in shapes:
        if min(y0, y1) <= reach:
            edges.add("south")
        elif max(y0, y1) >= macro.height - reach:
            edges.add("north")
        else:
            edges.add("inside")
    if len(edges) != 1 or "inside" in edges:
        return None
    edge = edges.pop()
    flips = {"N": False, "FN": False, "S": True, "FS": True}
    if component.orient not in flips:
        return None
    if flips[component.orient]:
        edge = "north" if edge == "south" else "south"
    return edge


def sram_boxes(design, macros):
    return {c.name: (c, cell_box(c, macros[c.cell], design.units)) for c in design.components.values()
            if macros[c.cell].cls.startswith("BLOCK")}


# A channel lies between a facing pair, the SRAM below with its pins up
# and the one above with its pins down, or on the pins of one SRAM alone
# with its height given. The nearest SRAM or placement blockage across the
# column bounds a lone channel's clear height.
def channel_boxes(design, macros, targets):
    srams = sram_boxes(design, macros)
    if not srams:
        return {}, []
    west = min(box[0] for _, box in srams.values())
    east = max(box[2] for _, box in srams.values())
    blockages = [(min(r[0][0], r[1][0]) / design.units, min(r[0][1], r[1][1]) / design.units,
                  max(r[0][0], r[1][0]) / design.units, max(r[0][1], r[1][1]) / design.units)
                 for r in design.placement_blockages + design.soft_blockages if len(r) >= 2]
    obstacles = [box for _, box in srams.values()] + blockages
    die_low, die_high = design.die[1] / design.units, design.die[3] / design.units

    def one(pattern):
        found = [name for name in srams if re.search(pattern, name)]
        return found[0] if len(found) == 1 else None

    channels = []
    for item in targets["macros"]["channels"]:
        lower = one(item["below"]) if "below" in item else None
        upper = one(item["above"]) if "above" in item else None
        entry = dict(item, lower=lower, upper=upper, box=None, clear=None)
        if "below" in item and "above" in item:
            entry["what"] = f"channel between {item['below']} and {item['above']}"
            if lower and upper:
                entry["height"] = srams[upper][1][1] - srams[lower][1][3]
                entry["box"] = (west, srams[lower][1][3], east, srams[upper][1][1])
        elif "below" in item or "above" in item:
            side = "below" if "below" in item else "above"
            entry["what"] = f"channel on the pins of {item[side]}"
            sram = lower or upper
            if sram:
                box = srams[sram][1]
                across = [o for o in obstacles if o != box and o[0] < east and o[2] > west]
                if lower:
                    limit = min([o[1] for o in across if o[1] >= box[3] - 0.01] + [die_high])
                    entry["clear"] = limit - box[3]
                    entry["box"] = (west, box[3], east, box[3] + item["height_um"])
                else:
                    limit = max([o[3] for o in across if o[3] <= box[1] + 0.01] + [die_low])
                    entry["clear"] = box[1] - limit
                    entry["box"] = (west, box[1] - item["height_um"], east, box[1])
        else:
            raise ValueError("a channel names no SRAM below or above it")
        channels.append(entry)
    return srams, channels


def check_macros(design, macros, targets, report):
    units = design.units
    wanted = targets["macros"]
    srams, channels = channel_boxes(design, macros, targets)
    found = {name: component for name, (component, _) in srams.items()}
    report.check(len(found) == wanted["count"], "SRAM count", f"{len(found)}")
    for pattern, orient in wanted["orientation"].items():
        matched = [c for n, c in found.items() if re.search(pattern, n)]
        bad = [f"{c.name} {c.orient}" for c in matched if c.orient != orient]
        report.check(bool(matched) and not bad, f"orientation {orient} for /{pattern}/",
                     f"{len(matched)} found " + ", ".join(bad[:3]))
        fixed = [c.name for c in matched if c.status != "FIXED"]
        report.check(not fixed, f"SRAMs /{pattern}/ fixed", ", ".join(fixed[:3]))
    xs = {round(c.x / units, 2) for c in found.values()}
    report.check(len(xs) == 1, "SRAMs in one column", f"x = {sorted(xs)}")

    low, high = wanted["channel_min_um"], wanted["channel_max_um"]
    for channel in channels:
        if ("below" in channel and not channel["lower"]) or ("above" in channel and not channel["upper"]):
            report.check(False, channel["what"], "SRAMs not found once each")
        elif "height" in channel:
            report.check(low <= channel["height"] <= high, channel["what"], f"{channel['height']:.1f} um")
        else:
            given = channel["height_um"]
            report.check(low <= given <= high and channel["clear"] >= given, channel["what"],
                         f"{channel['clear']:.1f} um clear, {given:.1f} um given, in [{low}, {high}]")

    # every SRAM's pins onto a channel it bounds
    facing = {}
    for channel in channels:
        if channel["lower"]:
            facing.setdefault(channel["lower"], []).append("north")
        if channel["upper"]:
            facing.setdefault(channel["upper"], []).append("south")
    astray = []
    for name, (component, _) in sorted(srams.items()):
        edge = pin_edge(component, macros[component.cell])
        if edge is None:
            astray.append(f"{name} pins on no single north or south edge")
        elif edge not in facing.get(name, []):
            astray.append(f"{name} pins {edge}, onto no channel")
    report.check(bool(srams) and not astray, "SRAM pins face a channel",
                 f"{len(srams) - len(astray)} of {len(srams)} " + ", ".join(astray[:3]))
    return channels


# ----------------------------------------------------------------------------
# Pin order and regions
# ----------------------------------------------------------------------------

def expand(names):
    pins = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            pins += [f"{base}[{bit}]" for bit in range(first, last + 1)]
        else:
            pins.append(name)
    return pins


def check_pin_order(design, targets, outline, report):
    die = outline[0]
    for item in targets.get("pin_order", []):
        wanted = expand(item["sequence"])
        missing = [name for name in wanted if name not in design.pins]
        if missing:
            report.check(False, item["what"], "missing " + ", ".join(missing[:3]))
            continue
        edge = item["edge"]
        others = [p.name for p in design.pins.values()
                  if p.name not in wanted and p.name not in ("VDD", "VSS")
                  and side_of(p, die, design.units) == edge]
        along = [design.pins[name].y if edge in ("west", "east") else design.pins[name].x for name in wanted]
        wrong = [wanted[i + 1] for i in range(len(along) - 1) if along[i + 1] <= along[i]]
        detail = f"{len(wanted)} pins"
        if wrong:
            detail += ", out of order at " + ", ".join(wrong[:3])
        if others:
            detail += ", also on the edge: " + ", ".join(others[:3])
        report.check(not wrong and not others, item["what"], detail)


def check_regions(design, macros, targets, channels, report):
    units = design.units
    srams = sram_boxes(design, macros)
    if not srams:
        report.check(False, "regions", "no SRAM column to measure them from")
        return
    column_west = min(box[0] for _, box in srams.values())
    column_east = max(box[2] for _, box in srams.values())
    rooms = {}
    for channel in channels:
        if channel["box"]:
            for slice_name in channel["slices"]:
                rooms.setdefault(str(slice_name), []).append(channel["box"])

    for item in targets.get("regions", []):
        pattern = re.compile(item["cells"])
        found = 0
        outside = []
        for component in design.components.values():
            match = pattern.search(component.name)
            if not match:
                continue
            found += 1
            box = cell_box(component, macros[component.cell], units)
            if item["place"] == "west":
                inside = box[2] <= column_west
            elif item["place"] == "east":
                inside = box[0] >= column_east
            elif item["place"] == "channel":
                reach = item.get("mouth_um", 0.0)
                # a bus bit's slice is its bit number over the slice width
                slice_name = match.group(1)
                if "bits_per_slice" in item:
                    slice_name = str(int(slice_name) // item["bits_per_slice"])
                inside = any(box[0] >= area[0] - reach and box[2] <= area[2] + reach
                             and box[1] >= area[1] and box[3] <= area[3] for area in rooms.get(slice_name, []))
            else:
                raise ValueError(f"unknown place {item['place']}")
            if not inside:
                outside.append(f"{component.name} at ({box[0]:.1f}, {box[1]:.1f})")
        report.check(found >= item["min_count"] and not outside, item["what"],
                     f"{found} cells, {len(outside)} outside " + ", ".join(outside[:2]))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_chains(design, macros, targets, report, off_chain):
    scan = targets["scan"]
    flop_re = re.compile(scan["flop_cells"])
    through_re = re.compile(scan["through_cells"])
    clock_through = {cell: (inp, out) for cell, inp, out in scan["clock_through"]}

    # net lookups
    driver = {}
    loads = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design.pins.get(pin)
                if port and port.direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            component = design.components.get(inst)
            if component is None:
                continue
            direction = macros[component.cell].pins.get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def clock_root(inst):
        net = net_of.get((inst, scan["clock_pin"]))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            cell = design.components[source].cell
            rule = next((v for k, v in clock_through.items() if re.fullmatch(k, cell)), None)
            if rule is None:
                return f"{cell}:{pin}"
            net = net_of.get((source, rule[0]))
        return None

    # Spare flops stay off the chains, with their inputs tied. One that a
    # metal change took drives a net from its Q, and is then a functional
    # register off the chains, which the targets must name with a reason.
    spare_prefix = targets["spares"]["prefix"]
    flops = {n for n, c in design.components.items() if flop_re.fullmatch(c.cell)}
    spare_flops = {n for n in flops if n.startswith(spare_prefix)}
    flops -= spare_flops
    used_spares = {n for n in spare_flops if (n, scan["data_out_pin"]) in
                   {connection for connections in design.nets.values() for connection in connections}}
    spare_flops -= used_spares
    listed = {name for entry in off_chain for name in entry["names"]}

    # scan inputs and ports that a net reaches, through buffers, inverter
    # pairs and lockup latches; a hop through an odd number of inverters is
    # kept apart, since it would invert the chain
    invert_re = re.compile(scan["invert_cells"])

    def scan_hops(net):
        hops = []
        ports = []
        inverted = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, parity = todo.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    (inverted if parity else ports).append(pin)
                elif inst in flops and pin == scan["scan_in_pin"]:
                    (inverted if parity else hops).append(inst)
                else:
                    cell_name = design.components[inst].cell
                    flip = invert_re.fullmatch(cell_name) is not None
                    if flip or through_re.fullmatch(cell_name):
                        cell = macros[cell_name]
                        outputs = [p for p, info in cell.pins.items() if info.get("direction") == "OUTPUT"]
                        todo.extend((net_of[(inst, p)], parity ^ flip) for p in outputs if (inst, p) in net_of)
        return hops, ports, inverted

    chained = set()
    lengths = []
    for index in range(scan["chains"]):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in design.pins or end not in design.pins:
            report.check(False, f"chain {index} ports", "missing")
            lengths.append(0)
            continue
        net = design.pins[start].net
        chain = []
        inverted_here = []
        ended = False
        for _ in range(len(flops) + 1):
            hops, ports, inverted = scan_hops(net)
            hops = [inst for inst in hops if inst not in chain]
            inverted_here.extend(inverted)
            if end in ports:
                ended = True
                break
            if len(hops) != 1:
                break
            chain.append(hops[0])
            net = net_of.get((hops[0], scan["data_out_pin"]))
            if net is None:
                break
        roots = {f: clock_root(f) for f in chain}
        domains = sorted({root for root in roots.values() if root in design.pins})
        unclocked = [f"{f} ({root})" for f, root in roots.items() if root not in design.pins]
        first_stage = [f for f in chain[-1:] if re.search(scan["first_stage_names"], f)]
        lengths.append(len(chain))
        report.check(ended and chain, f"chain {index} from {start} to {end}", f"{len(chain)} flops")
        report.check(not inverted_here, f"chain {index} not inverted on the way", ", ".join(inverted_here[:3]))
        others = f", {len(unclocked)} not: " + ", ".join(unclocked[:2]) if unclocked else ""
        report.check(chain and not unclocked, f"chain {index} clocked from clock ports", ", ".join(domains) + others)
        report.check(not first_stage, f"chain {index} does not end on a synchronizer's first stage", ", ".join(first_stage))
        repeated = chained.intersection(chain)
        report.check(not repeated, f"chain {index} shares no flop", ", ".join(sorted(repeated)[:3]))
        chained.update(chain)
    spread = max(lengths) - min(lengths)
    limit = scan["max_length_spread"]
    report.check(spread <= limit, "scan chain length spread",
                 f"{spread} flops (longest {max(lengths)}, shortest {min(lengths)}), at most {limit}")
    missing = sorted(flops - chained)
    report.check(not missing, "every scan flop is on a chain",
                 (f"{len(missing)} off: " + ", ".join(missing[:3]) + ", " if missing else "")
                 + f"{len(spare_flops)} spare flops left out")
    unlisted = sorted((used_spares - chained) - listed)
    stale = sorted(listed - (used_spares - chained))
    report.check(not unlisted and not stale, "functional spare flops off the chains as listed",
                 f"{len(used_spares - chained)} off: " + ", ".join(sorted(used_spares - chained))
                 + (f"; not listed: {', '.join(unlisted)}" if unlisted else "")
                 + (f"; listed but not off a chain as used spares: {', '.join(stale)}" if stale else ""))


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def check_settings(targets, report):
    for item in targets["settings"]:
        try:
            with open(item["file"]) as handle:
                text = handle.read()
        except OSError as error:
            report.check(False, item["what"], str(error))
            continue
        report.check(re.search(item["pattern"], text, re.MULTILINE) is not None, item["what"], item["file"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--no-chains", action="store_true")
    parser.add_argument("--off-chain", help="functional spare flops that a metal change leaves off the chains")
    parser.add_argument("--placed", action="store_true", help="the layout is placed, before its clock trees")
    parser.add_argument("--listed", action="append", default=[], metavar="ITEM=KEY",
                        help="an item that fails as a listed miss, KEY being its row of the pending list")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    targets["placed_stage"] = args.placed
    off_chain = []
    if args.off_chain:
        with open(args.off_chain, "rb") as handle:
            off_chain = tomllib.load(handle)["off_chain"]
    report = Report(listed_items(args.listed, args.pending))
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        outline = check_outline(design, macros, targets, report)
        if outline:
            check_pins(design, targets, outline, report)
            check_pin_order(design, targets, outline, report)
        channels = check_macros(design, macros, targets, report)
        check_regions(design, macros, targets, channels, report)
        if args.no_chains:
            report.check(False, "scan chains", "not checked (--no-chains)")
        else:
            check_chains(design, macros, targets, report, off_chain)
        check_settings(targets, report)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        report.check(False, "reading the layout", f"{type(error).__name__}: {error}")
    if report.missed:
        print(f"floorplan: {report.missed} listed misses")
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
