# ----------------------------------------------------------------------
# merge_gds.py  Routed DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------

import sys

import pya

# arguments from klayout -rd
design_def = globals()["def_file"]
technology_file = globals()["lyt"]
layout_files = globals()["gds_files"].split()
top_name = globals()["top"]
output = globals()["out"]

# The viewer ends a script that raises SystemExit with status 0.
def fail(message):
    sys.stderr.write(f"merge_gds: {message}\n")
    sys.exit(1)


technology = pya.Technology()
technology.load(technology_file)

layout = pya.Layout()
layout.read(design_def, technology.load_layout_options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {design_def}")

# The cells read from LEF are replaced by their drawn layouts.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layout_files:
    layout.read(path, options)

missing = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() or child.is_ghost_cell():
        missing.append(child.name)
if missing:
    fail(f"no layout for {len(missing)} cells, first {missing[:5]}")
placed = top.child_instances()

# Library cells that the design does not use are dropped. Some of them
# hold cells that the design places, so each goes with only the children
# that nothing else uses.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Pins are written on datatype 16 only. The DRC deck reads the drawing
# layer, so each pin shape is copied to datatype 20.
for metal in range(67, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pin))

if top.child_instances() != placed:
    fail(f"{placed - top.child_instances()} of {placed} instances lost")

layout.write(output)
print(f"merge_gds: {output} with {placed} instances")
