# ----------------------------------------------------------------------
# picture.py    Final ECO layout with the patch's cells marked
# ----------------------------------------------------------------------
#
# klayout -zz -r eco/picture.py -rd gds=FILE -rd def_file=FILE -rd added=FILE -rd image=FILE

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "checks"))
import defread  # noqa: E402

HEIGHT = 800
MARK = 6.0          # um around each added cell, so that one shows at this scale
LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
          "Metal5": (67, 0), "TopMetal1": (126, 0)}

design = defread.read_def(def_file)  # noqa: F821
names = [line.strip() for line in open(added) if line.strip()]  # noqa: F821
missing = [name for name in names if name not in design.components]
if missing:
    raise SystemExit("added cells missing from %s: %s" % (def_file, missing[:5]))  # noqa: F821

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
layout = view.cellview(0).layout()
top = layout.top_cell()

# added cells on a layer of their own, drawn over the wiring
marker = layout.layer(pya.LayerInfo(1000, 0, "added"))
for name in names:
    component = design.components[name]
    x = component.x / design.units
    y = component.y / design.units
    box = pya.DBox(x - MARK, y - MARK, x + MARK + 2.0, y + MARK + 3.78)
    top.shapes(marker).insert(box)

# the routing layers dimmed and the marks on top, solid
view.add_missing_layers()
shown = {"%d/%d@1" % pair: index for index, pair in enumerate(LAYERS.values())}
dim = [0x18243a, 0x24183a, 0x183a24, 0x3a3a18, 0x3a2418, 0x303030]
marks = None
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    if props.source_layer == 1000:
        props.fill_color = 0xff2020
        props.frame_color = 0xffff00
        props.dither_pattern = 0
        props.visible = True
        marks = props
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
view.insert_layer(view.end_layers(), marks)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = int(round(HEIGHT * box.width() / box.height()))
view.save_image(image, width, HEIGHT)  # noqa: F821
print("marked %d added cells in %s" % (len(names), image))  # noqa: F821
