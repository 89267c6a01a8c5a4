# ccalf GDS stream

import re
import sys

import pya

# Read the DEF with the kit's layer map, and the LEFs by absolute path. The technology file names its
# LEF relative to the DEF's folder, and a DEF read from elsewhere then loses its vias with only a warning.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(design, options)
top = layout.cell(top_name)
print(f"stream: read {design}, top cell {top.name}")

# Empty the cells that came from LEF, keeping the vias and the top, then fill them from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)
    print(f"stream: merged {path}")

# Copy the top's own tree into a clean layout, which drops the unused cells of the kit's GDS
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# Stop on an empty cell, unless it is a macro that has no layout
errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.name == top_name or not cell.is_empty():
        continue
    if allowed.fullmatch(cell.name):
        print(f"stream: {cell.name} has no layout and stays empty, as a black box")
    else:
        print(f"stream: ERROR {cell.name} has no GDS")
        errors += 1

result.write(output)
print(f"stream: wrote {output}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
