import os
import re
import sys

import klayout.db as db

definition, stream, top_name = sys.argv[1:4]
cell_libraries = sys.argv[4:]

# LAYER MAP
# The kit's technology file gives the DEF layer map. Its LEF paths count from the DEF's folder, so the
# LEFs are named here with full paths, or the vias would be lost.
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                   [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ["ADDITIONAL_LEFS"].split()]]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {definition}")

# CELL LAYOUTS
# Cells made from the LEF are emptied and filled from the kit's GDS. Vias of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in cell_libraries:
    layout.read(library)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} faults, nothing written")

merged.write(stream)
print(f"gds: wrote {stream} with {merged_top.child_instances()} instances")
