# ----------------------------------------------------------------------------
# layout_regions.py    Region names from a layout's own floorplan
# ----------------------------------------------------------------------------

import os
import re

from defread import read_lef
from floorplan_check import cell_box, pin_edge

EDGE = 0.005


class LayoutError(Exception):
    pass


def macro_views(design, lefs):
    """LEF views of the DEF's macros, from the files given or the kit's SRAM folder"""
    paths = list(lefs or [])
    if not paths:
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise LayoutError("no LEF given, and no PDK_ROOT to find the SRAM views in")
        folder = os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        cells = sorted({component.cell for component in design.components.values()})
        paths = [os.path.join(folder, f"{cell}.lef") for cell in cells
                 if os.path.exists(os.path.join(folder, f"{cell}.lef"))]
    views = read_lef(paths)
    return {name: view for name, view in views.items() if view.cls.startswith("BLOCK")}


def _box(points, units):
    xs = [point[0] / units for point in points]
    ys = [point[1] / units for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def _inside(x, y, box):
    return box[0] - EDGE <= x < box[2] - EDGE and box[1] - EDGE <= y < box[3] - EDGE


# Regions are named from the DEF alone, tried in this order:
#
#   outside the die             an error, never a name
#   port                        the die edge it sits on (south edge)
#   keep-out                    a hard placement blockage that holds a die
#                               corner, named by the corner
#   SRAM                        inside a macro's outline (SRAM u_slice0)
#   west strip, east area       west or east of the SRAM column, which the
#                               macros must form alone, in one column,
#                               apart, each with its pins on its north or
#                               south edge
#   south strip, north strip    below or above the column, within its width
#   gap                         between two macros, under a soft blockage
#                               across the column, or facing no SRAM pins
#   channel k                   between two macros, where the pins of one
#                               or both face it
#
# A channel takes the lowest slice number (slice<k> in the instance name)
# of the SRAMs that face it, as the floorplan numbers them, or its order
# from the south where a name holds none.
class Floorplan:
    def __init__(self, design, lefs=None):
        units = design.units
        self.die = tuple(value / units for value in design.die)
        if self.die[2] <= self.die[0] or self.die[3] <= self.die[1]:
            raise LayoutError("the DEF has no die area")

        # SRAM column
        views = macro_views(design, lefs)
        macros = []
        for component in design.components.values():
            if component.cell not in views:
                continue
            if component.status == "UNPLACED":
                raise LayoutError(f"macro {component.name} is not placed")
            view = views[component.cell]
            macros.append({"name": component.name, "box": cell_box(component, view, units),
                           "faces": pin_edge(component, view), "orient": component.orient})
        if not macros:
            raise LayoutError("the DEF holds no macro, so it has no SRAM column to name regions by")
        macros.sort(key=lambda macro: macro["box"][1])
        self.west = min(macro["box"][0] for macro in macros)
        self.east = max(macro["box"][2] for macro in macros)
        if max(macro["box"][0] for macro in macros) >= min(macro["box"][2] for macro in macros):
            raise LayoutError("the macros stand side by side, not in one column: "
                              + ", ".join(f"{m['name']} at x {m['box'][0]:.1f}" for m in macros))
        for macro in macros:
            if macro["faces"] not in ("north", "south"):
                raise LayoutError(f"macro {macro['name']} ({macro['orient']}) has its pins on neither "
                                  "its north nor its south edge")
        for lower, upper in zip(macros, macros[1:]):
            if upper["box"][1] < lower["box"][3] - EDGE:
                raise LayoutError(f"macros {lower['name']} and {upper['name']} overlap")
        self.bottom = macros[0]["box"][1]
        self.top = macros[-1]["box"][3]

        parts = [macro["name"].split(".") for macro in macros]
        lead = len(os.path.commonprefix(parts)) if len(parts) > 1 else 0
        tail = len(os.path.commonprefix([part[::-1] for part in parts])) if len(parts) > 1 else 0
        for macro, part in zip(macros, parts):
            short = part[lead:len(part) - tail]
            macro["short"] = ".".join(short) if short else macro["name"]
        self.macros = macros

        # Gaps and channels between the macros
        width = self.east - self.west
        gaps = sorted((box[1], box[3]) for box in (_box(rect, units) for rect in design.soft_blockages if rect)
                      if min(box[2], self.east) - max(box[0], self.west) > width / 2)
        self.stretches = []
        order = 0
        for lower, upper in zip(macros, macros[1:]):
            low, high = lower["box"][3], upper["box"][1]
            pieces = []
            start = low
            for gap_low, gap_high in gaps:
                gap_low, gap_high = max(gap_low, low), min(gap_high, high)
                if gap_high - gap_low <= EDGE:
                    continue
                if gap_low - start > EDGE:
                    pieces.append((start, gap_low, False))
                pieces.append((gap_low, gap_high, True))
                start = gap_high
            if high - start > EDGE:
                pieces.append((start, high, False))
            for piece_low, piece_high, soft in pieces:
                facing = []
                if lower["faces"] == "north" and abs(piece_low - low) <= EDGE:
                    facing.append(lower)
                if upper["faces"] == "south" and abs(piece_high - high) <= EDGE:
                    facing.append(upper)
                if soft or not facing:
                    self.stretches.append((piece_low, piece_high, f"gap above {lower['short']}"))
                    continue
                slices = [re.search(r"slice(\d+)", macro["name"]) for macro in facing]
                number = min(int(found.group(1)) for found in slices) if all(slices) else order
                self.stretches.append((piece_low, piece_high, f"channel {number}"))
                order += 1

        # Keep-out in a die corner
        self.keepouts = []
        corners = {"south-west": (self.die[0], self.die[1]), "south-east": (self.die[2], self.die[1]),
                   "north-west": (self.die[0], self.die[3]), "north-east": (self.die[2], self.die[3])}
        for rect in design.placement_blockages:
            box = _box(rect, units)
            for corner, (x, y) in corners.items():
                if min(abs(box[0] - x), abs(box[2] - x)) <= EDGE and min(abs(box[1] - y), abs(box[3] - y)) <= EDGE:
                    self.keepouts.append((box, f"{corner} keep-out"))

    def name(self, x, y, port=False):
        die = self.die
        if not (die[0] - EDGE <= x <= die[2] + EDGE and die[1] - EDGE <= y <= die[3] + EDGE):
            raise LayoutError(f"point ({x:.2f}, {y:.2f}) lies outside the die "
                              f"({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f})")
        if port:
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            return min(distances, key=distances.get) + " edge"
        for box, label in self.keepouts:
            if box[0] - EDGE <= x <= box[2] + EDGE and box[1] - EDGE <= y <= box[3] + EDGE:
                return label
        for macro in self.macros:
            if _inside(x, y, macro["box"]):
                return f"SRAM {macro['short']}"
        if x < self.west - EDGE:
            return "west strip"
        if x >= self.east - EDGE:
            return "east area"
        if y < self.bottom - EDGE:
            return "south strip"
        if y >= self.top - EDGE:
            return "north strip"
        for low, high, label in self.stretches:
            if low - EDGE <= y < high - EDGE:
                return label
        raise LayoutError(f"point ({x:.2f}, {y:.2f}) lies in the SRAM column but in no SRAM, gap or channel")
