"""Stream a final DEF with the cells' and blocks' layouts merged in.

Run as: klayout -zz -r flow/gds_merge.py -rd tech_file=... -rd def_file=... -rd top=... -rd out=...
  -rd lefs="..." -rd gds="..." [-rd blocks="..."] [-rd empty=REGEX]
"""
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)  # noqa: F821 (from -rd)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    print(f"ERROR: no cell {top} in {def_file}")
    sys.exit(1)

# every cell below the top is replaced by its drawn layout, vias aside. The cleared cells are
# marked as placeholders, which a stream fills; a cell that one stream has drawn already is kept
# when a later stream holds it again, as a block's stream holds the kit's cells
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
streams = gds.split()  # noqa: F821
if "blocks" in globals():
    streams += blocks.split()  # noqa: F821
for path in streams:
    layout.read(path, stream_options)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)  # noqa: F821

# a cell without layout is allowed only where its name says it has none
allowed = re.compile(empty if "empty" in globals() else "$^")  # noqa: F821
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"note: {cell.name} has no layout of its own")
        else:
            print(f"ERROR: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR: {cell.name} is not placed")
        errors += 1

# no time stamps, so that the same layout streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out, save_options)  # noqa: F821
print(f"wrote {out} with {final.cells()} cells and {errors} errors")
sys.exit(1 if errors else 0)
