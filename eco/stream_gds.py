# GDS of the ECO database

import re
import sys

import pya

# Read the DEF with the kit's LEFs and layer map
# The map puts pins on datatype 2 and their labels on datatype 25, as in flow/finish.tcl.
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"stream: read {def_file}")

# Check that every placed cell has a layout
macros = set()
for path in lef_files.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
drawn = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
placed = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted(cell.name for cell in placed if cell.name in macros and cell.name not in drawn)
if missing:
    print(f"stream: FAIL, no GDS for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# Swap the abstracts for the kit's layouts
# The SRAM GDS holds a few empty placeholder cells of its own, which are left alone.
for cell in placed:
    if cell.name in macros:
        cell.clear()
for path in gds_files.split():
    layout.read(path)
    print(f"stream: merged {path}")

# Write the top cell and what it uses
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)
output.write(gds_file)
print(f"stream: wrote {gds_file} with {output.cells()} cells")
