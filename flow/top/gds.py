# wab_top GDS
# Run by KLayout with -rd for def_file, gds_file, tech_file, lef_files,
# cell_gds and allow_empty.

import re
import sys

import pya

# Read the routed DEF with the kit's layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Swap each macro's abstract for its layout
lef_macros = set()
for path in lef_files.split():
    with open(path) as lef:
        lef_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = {layout.cell(index).name: index for index in top.each_child_cell() if layout.cell(index).name in lef_macros}
merged = set()
for path in cell_gds.split():
    source = pya.Layout()
    source.read(path)
    for name, index in placed.items():
        if name in merged or not source.has_cell(name):
            continue
        cell = layout.cell(index)
        cell.clear()
        cell.copy_tree(source.cell(source.cell_by_name(name)))
        merged.add(name)
    print(f"gds: read {path}")

# Macros without a layout stay empty only where allowed
missing = sorted(set(placed) - merged)
empty = [name for name in missing if re.fullmatch(allow_empty, name)]
for name in empty:
    layout.cell(placed[name]).clear()
refused = sorted(set(missing) - set(empty))
print(f"gds: {len(merged)} cells merged, {len(empty)} left empty: {' '.join(empty)}")
if refused:
    print(f"gds: no layout for {' '.join(refused)}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
