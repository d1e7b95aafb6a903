import re
import sys

import klayout.db as db

# inputs, given by klayout -rd
def_file = globals()["def_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
tech_file = globals()["tech_file"]
empty_cells = globals()["empty_cells"]
out_file = globals()["out_file"]

# The technology's LEF list counts from the folder of the DEF, so every LEF is named here
# in full, to avoid losing the vias.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

library = db.Layout()
for gds_file in gds_files:
    library.read(gds_file)

# cell views from the kit's GDS in place of their LEF abstracts
masters = set()
for lef_file in lef_files:
    with open(lef_file) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

missing = []
replaced = 0
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None:
        continue
    source = library.cell(name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif re.fullmatch(empty_cells, name):
        cell.clear()
    else:
        missing.append(name)

if missing:
    print("no layout for cells: " + " ".join(missing[:20]))
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}: {replaced} cells from the kit, top {top.name}")
