# ----------------------------------------------------------------------
# merge_gds.py    DEF to GDS with the cells' own layouts
# ----------------------------------------------------------------------
#
# klayout -zz -r flow/merge_gds.py -rd def_file=D -rd gds_file=G -rd tech_file=T
#         -rd map_file=M -rd lef_files="L .." -rd gds_libraries="G .." -rd top=N

import re

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cell layouts in place of the abstracts that the DEF brought
placed = {cell.name: cell for cell in layout.each_cell() if re.match(r"(sg13g2_|RM_IHPSG13_)", cell.name)}
replaced = set()
for path in gds_libraries.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = placed.get(source.name)
        if target is None or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

missing = sorted(set(placed) - replaced)
if missing:
    raise RuntimeError("no layout for " + " ".join(missing))

layout.write(gds_file)
print(f"merged {len(replaced)} cells into {gds_file}")
