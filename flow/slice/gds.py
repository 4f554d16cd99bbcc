# Slice GDS
# Run by KLayout with -rd for def_file, gds_file, tech_file, lef_files,
# cell_gds and allow_empty.

import re
import sys

import pya

# Read the routed DEF with the kit's layer map
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Replace each cell's abstract by its layout from the kit
# Only the LEF's macros are replaced, not the vias.
macros = set()
for path in lef_files.split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
wanted = {}
for index in top.each_child_cell():
    if layout.cell(index).name in macros:
        wanted[layout.cell(index).name] = index
found = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for name, index in wanted.items():
        if name in found or not library.has_cell(name):
            continue
        cell = layout.cell(index)
        cell.clear()
        cell.copy_tree(library.cell(name))
        found.add(name)

# Cells without a layout must be named as allowed to stay empty
missing = sorted(set(wanted) - found)
empty = [name for name in missing if re.fullmatch(allow_empty, name)]
for name in empty:
    layout.cell(wanted[name]).clear()
refused = sorted(set(missing) - set(empty))
print(f"gds: {len(found)} cells from the kit, {len(empty)} left empty: {' '.join(empty)}")
if refused:
    print(f"gds: no layout for {' '.join(refused)}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
