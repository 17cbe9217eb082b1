import os
import re
import sys

import klayout.db as db

definition, stream, top_name = sys.argv[1:4]
partition_streams = dict(item.split("=", 1) for item in sys.argv[4:] if "=" in item)
cell_libraries = [item for item in sys.argv[4:] if "=" not in item]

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

# PARTITIONS
# A top gives each partition's own GDS as NAME=PATH, and that GDS fills the partition's cell. Kit cells
# map by name onto those already read. Its other cells are copied, its vias under new names, since the
# top's DEF may hold vias of the same name and another shape.
for name, path in partition_streams.items():
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds: no instance of {name} in {definition}")
    partition = db.Layout()
    partition.read(path)
    if partition.cell(name) is None:
        sys.exit(f"gds: no cell {name} in {path}")
    if abs(partition.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {partition.dbu}, the top {layout.dbu}")
    layers = {index: layout.layer(partition.get_info(index)) for index in partition.layer_indexes()}
    mapping = {}
    copied = []
    for cell in partition.each_cell():
        if cell.name == name:
            mapping[cell.cell_index()] = target.cell_index()
        elif not cell.name.startswith("VIA") and layout.cell(cell.name) is not None:
            mapping[cell.cell_index()] = layout.cell(cell.name).cell_index()
            continue
        else:
            new_name = f"{name}_{cell.name}" if cell.name.startswith("VIA") else cell.name
            mapping[cell.cell_index()] = layout.add_cell(new_name)
        copied.append(cell)
    for cell in copied:
        copy = layout.cell(mapping[cell.cell_index()])
        for index, layer in layers.items():
            copy.shapes(layer).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            copy.insert(array)
    print(f"gds: {name} from {path}, {len(copied)} cells copied")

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
