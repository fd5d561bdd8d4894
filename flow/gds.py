# GDS merge
#
# Run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd lefs="..." -rd def_file=DEF
#         -rd cells="GDS ..." -rd top=NAME -rd out=GDS -rd empty=REGEX

import re
import sys

import pya

# Read the DEF with every LEF named by its full path. The kit's layer
# properties list only the technology LEF, and a LEF path that counts from the
# DEF's folder loses the vias without an error.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Empty the cell abstracts so that the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    print(f"gds: reading {path}")
    layout.read(path)

# Copy the design's tree alone into the output
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# The SRAMs have no layout in the kit, so only their names may stay empty
allowed = re.compile(empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not used by {top}")
        errors += 1

merged.write(out)
print(f"gds: wrote {out} with {errors} errors")
sys.exit(1 if errors else 0)
