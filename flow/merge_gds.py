import os

import pya

# inputs: def_file, out, lyt, lefs and cells (lists of paths parted by spaces)
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cells.split()]

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell().name

# the cells' own layouts take the place of their LEF abstracts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in cell_files:
    layout.read(path, merge)
    reader = pya.Layout()
    reader.read(path)
    drawn.update(cell.name for cell in reader.each_cell())

top = layout.cell(design)
for cell in layout.top_cells():
    if cell.name != design:
        cell.prune_cell()

# every cell that the design places has a layout of its own
missing = sorted({layout.cell(index).name for index in top.each_child_cell()} - drawn)
missing = [name for name in missing if not name.startswith("VIA_")]
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, first {missing[0]}")

# the pins of the block on the drawing layers too, so that wires of the chip top meet metal there
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pins))

layout.write(out)
print(f"wrote {out}: {design}, {len(lef_files)} LEF files, {len(cell_files)} cell libraries")
