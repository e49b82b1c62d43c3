# ----------------------------------------------------------------------
# merge_gds.py  Routed DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------

import pya

# arguments from klayout -rd
design_def = globals()["def_file"]
technology_file = globals()["lyt"]
layout_files = globals()["gds_files"].split()
top_name = globals()["top"]
output = globals()["out"]

technology = pya.Technology()
technology.load(technology_file)

layout = pya.Layout()
layout.read(design_def, technology.load_layout_options)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"merge_gds: no cell {top_name} in {design_def}")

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
    raise SystemExit(f"merge_gds: no layout for {len(missing)} cells, first {missing[:5]}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Pins are written on datatype 16 only. The DRC deck reads the drawing
# layer, so each pin shape is copied to datatype 20.
for metal in range(67, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(output)
print(f"merge_gds: {output} with {layout.cells()} cells")
