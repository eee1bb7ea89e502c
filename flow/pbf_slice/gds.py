# Slice GDS: wires, vias and pins from the DEF, cells from the library GDS
# klayout -b -zz -r gds.py -rd layout_def=DEF -rd gds=OUT -rd layers=TECH.lyt
#   -rd lefs="LEFS" -rd cells="CELL GDS FILES" -rd macros="CELLS WITHOUT GDS"
import os
import pya

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader takes LEF paths from the DEF's folder, and the technology file
# names them from the flow's. Absolute paths of the flow's own list replace
# them, or the vias would be lost with a warning only.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
empty_vias = [layout.cell(index).name for index in top.each_child_cell()
              if layout.cell(index).name.startswith("VIA_") and layout.cell(index).is_empty()]
if empty_vias:
    raise RuntimeError("vias without shapes: " + " ".join(empty_vias[:10]))
# The reader makes a cell of each via; only the instances need library cells
design_cells = {layout.cell(index).name for index in top.each_child_cell()
                if not layout.cell(index).name.startswith("VIA_")}

# Library cells replace the LEF abstracts of the same name. Every cell but
# the macros must have one, so that no SLVT cell slips through.
drawn_cells = set()
for path in cells.split():
    library_layout = pya.Layout()
    library_layout.read(path)
    drawn_cells |= {cell.name for cell in library_layout.each_cell()}
missing = sorted(design_cells - drawn_cells - set(macros.split()))
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing[:20]))

library = pya.LoadLayoutOptions()
library.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, library)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Pin shapes are copied onto the drawn metal (datatype 0), so that the
# top's wires and the LVS trace find metal under every slice pin.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        pins = top.shapes(layout.layer(info))
        for shape in pins.each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(drawn).insert(shape)
                copied += 1

# No date stamps, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("wrote %s: %d cells, %d pin shapes copied to drawn metal" % (gds, len(design_cells), copied))
