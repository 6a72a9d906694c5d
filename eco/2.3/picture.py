# ----------------------------------------------------------------------
# picture.py    Final 2.3 layout with the metal change marked
# ----------------------------------------------------------------------
#
# klayout -zz -r eco/picture.py -rd gds=FILE -rd def_file=FILE -rd patch=FILE -rd image=FILE

import json
import os
import sys
from collections import Counter

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "checks"))
import defread  # noqa: E402

RELEASE = "2.3"
BASE_RELEASE = "2.2"
HEIGHT = 1000
PANEL = 400         # px of legend right of the die
WIRE = 3.0          # um, about one pixel and a half at this scale
LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
          "Metal5": (67, 0), "TopMetal1": (126, 0)}

# Marks, drawn in this order so that the used spares end on top
MARKS = [
    ("unused", 1000, 2.5, 0x707070),
    ("wire", 1001, 0.0, 0x30d0ff),
    ("cell", 1002, 5.0, 0xff8c00),
    ("used", 1003, 9.0, 0x40ff40),
]


def unescaped(name):
    return name.replace("\\", "")


# KLayout ends with status 0 on a SystemExit that carries a message
def fail(message):
    sys.stderr.write("picture: %s\n" % message)
    sys.exit(1)


# ----------------------------------------------------------------------
# Change and layout
# ----------------------------------------------------------------------

with open(patch) as handle:  # noqa: F821
    change = json.load(handle)
design = defread.read_def(def_file)  # noqa: F821
components = {unescaped(name): component for name, component in design.components.items()}

used = {item["spare"]: item for item in change["spares"]}
reconnected = sorted(row["cell"] for row in change["cells"] if row["cell"] not in used)
unused = sorted(name for name in components
                if name.startswith("spare_") and "_tie_" not in name and name not in used)
missing = [name for name in list(used) + reconnected if name not in components]
if missing:
    fail("patch names cells that %s lacks: %s" % (def_file, ", ".join(missing[:5])))  # noqa: F821

# Stop if a used spare is not on its new net in this layout, since the
# picture would then show a change that the layout does not hold.
for name, item in used.items():
    if not any(unescaped(inst) == name for inst, _ in design.nets.get(item["net"], [])):
        fail("%s is not on %s in %s" % (name, item["net"], def_file))  # noqa: F821

touched = set(change["new_nets"])
touched |= {move["to"] for move in change["moves"]}
touched |= {move["from"] for move in change["moves"] if move["from"]}
touched |= {item["from"] for item in change["disconnects"]}


# Routed segments of the touched nets in um, a via as a segment of no length
def read_wires(path, nets, units):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    wires = {}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or unescaped(words[1]) not in nets:
            continue
        segments = []
        last = None
        rect = False
        index = next((i for i, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")), len(words))
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                last = None
            elif word == "RECT":
                rect = True
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if not rect and len(values) >= 2:
                    x = last[0] if values[0] == "*" else float(values[0]) / units
                    y = last[1] if values[1] == "*" else float(values[1]) / units
                    if last is not None:
                        segments.append((last, (x, y)))
                    last = (x, y)
                rect = False
                index = close
            elif last is not None and not word.startswith("+") and words[index - 1] == ")":
                segments.append((last, last))
            index += 1
        wires[unescaped(words[1])] = segments
    return wires


wires = read_wires(def_file, touched, design.units)  # noqa: F821
segments = sum(len(s) for s in wires.values())

# ----------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()
layer_of = {key: layout.layer(pya.LayerInfo(number, 0, key)) for key, number, _, _ in MARKS}
size_of = {key: size for key, _, size, _ in MARKS}


# about the centre of a small cell of one row
def mark(key, name):
    component = components[name]
    x = component.x / design.units + 1.0
    y = component.y / design.units + 1.9
    size = size_of[key]
    top.shapes(layer_of[key]).insert(pya.DBox(x - size, y - size, x + size, y + size))


for name in unused:
    mark("unused", name)
for name in reconnected:
    mark("cell", name)
for name in used:
    mark("used", name)
for net, pieces in wires.items():
    for start, end in pieces:
        if start == end:
            box = pya.DBox(start[0] - WIRE / 2, start[1] - WIRE / 2, start[0] + WIRE / 2, start[1] + WIRE / 2)
            top.shapes(layer_of["wire"]).insert(box)
        else:
            path = pya.DPath([pya.DPoint(*start), pya.DPoint(*end)], WIRE, WIRE / 2, WIRE / 2)
            top.shapes(layer_of["wire"]).insert(path)

# ----------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------

# Qt's fonts are not loaded in batch mode, so the legend is drawn in the
# layout in KLayout's own stroke font, to the right of the die.
kinds = Counter(item["kind"] for item in change["spares"])
unused_kinds = Counter(name.split("_")[2] for name in unused)
unused_text = ["%s %d" % (kind, unused_kinds[kind]) for kind in sorted(unused_kinds)]
routed = sum(bool(pieces) for pieces in wires.values())
lines = [
    ("title", top.name),
    ("title", "release %s" % RELEASE),
    ("text", "metal change on %s" % BASE_RELEASE),
    ("gap", ""),
    ("used", "%d spares used" % len(used)),
    ("text", ", ".join("%s %d" % item for item in sorted(kinds.items()))),
    ("gap", ""),
    ("cell", "%d cells reconnected" % len(reconnected)),
    ("text", "besides the spares"),
    ("text", "%d pins moved" % len(change["moves"])),
    ("text", "%d outputs freed" % len(change["disconnects"])),
    ("gap", ""),
    ("wire", "%d nets touched" % len(touched)),
    ("text", "%d with wire, %d new" % (routed, len(change["new_nets"]))),
    ("text", "%d wire pieces" % segments),
    ("gap", ""),
    ("unused", "%d spares unused" % len(unused)),
]
lines += [("text", ", ".join(unused_text[index:index + 3])) for index in range(0, len(unused_text), 3)]

generator = pya.TextGenerator.default_generator()
glyph = generator.text("X", layout.dbu).bbox().height() * layout.dbu
scale = die.height() / HEIGHT               # um per pixel
legend = layout.layer(pya.LayerInfo(1010, 0, "legend"))
left = die.right + 30 * scale
y = die.top - 30 * scale
for key, text in lines:
    if key == "gap":
        y -= 12 * scale
        continue
    pixels = 22 if key == "title" else 15
    y -= pixels * scale
    x = left
    if key in layer_of:
        top.shapes(layer_of[key]).insert(pya.DBox(x, y, x + pixels * scale, y + pixels * scale))
        x += 1.6 * pixels * scale
    glyphs = generator.text(text, layout.dbu, pixels * scale / glyph)
    glyphs.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    top.shapes(legend).insert(glyphs)
    y -= 10 * scale

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# The routing is dimmed far below the 2.2 spare picture's, so that the
# grey of the unused spares still stands out.
view.add_missing_layers()
shown = {"%d/%d@1" % pair: index for index, pair in enumerate(LAYERS.values())}
dim = [0x0c1424, 0x140c24, 0x0c2414, 0x24240c, 0x24140c, 0x1c1c1c]
colour_of = {number: colour for _, number, _, colour in MARKS}
colour_of[1010] = 0xe0e0e0
marks = {}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    if props.source_layer in colour_of:
        props.fill_color = colour_of[props.source_layer]
        props.frame_color = colour_of[props.source_layer]
        props.dither_pattern = 0
        props.visible = True
        marks[props.source_layer] = props
        props = layer.current().dup()
        props.visible = False
    elif props.source in shown:
        props.fill_color = dim[shown[props.source]]
        props.frame_color = props.fill_color
        props.dither_pattern = 0
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(layer, props)
    layer.next()

# the last entry of the list is drawn on top
for number in [number for _, number, _, _ in MARKS] + [1010]:
    view.insert_layer(view.end_layers(), marks[number])

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
frame = pya.DBox(die.left, die.bottom, die.right + PANEL * scale, die.top)
width = int(round(HEIGHT * frame.width() / frame.height()))
view.save_image_with_options(image, width, HEIGHT, 0, 2, 0, frame, False)  # noqa: F821
print("marked %d used spares, %d reconnected cells, %d unused spares and %d wire pieces of %d nets in %s"
      % (len(used), len(reconnected), len(unused), segments, routed, image))  # noqa: F821
