# Stream of the final DEF with the layouts of the kit's cells, pads and SRAMs

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
# Cells come as empty frames from the DEF and are filled from their GDS below
config.macro_resolution_mode = 1
config.produce_pins = True
config.produce_labels = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in gds_files.split():
    layout.read(path)

# Every cell that the design places must now have a layout. Some SRAM subcells are empty
# by design, so only the cells placed in the top are held to it.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

# Cells of the libraries that the design does not place
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used and layout.is_valid_cell_index(index):
        layout.prune_cell(index, -1)

layout.write(output)
print(f"gds: {top.name} with {len(used) - 1} cells written to {output}")
