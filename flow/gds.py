import os

import pya

# The block's GDS: its own wiring from the DEF, and the kit's layouts of the
# cells and memories in place of their LEF views.
technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = os.environ["GDS_LEFS"].split()
config.read_lef_with_def = False
# The technology's paths count from the DEF's folder unless made absolute.
config.map_file = os.path.join(os.path.dirname(os.environ["GDS_TECH"]), config.map_file)

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top_name = layout.top_cell().name

# The layouts replace the cells of the same name. The memories' GDS names
# bit-cell edge, corner and tap cells that the kit ships empty.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for cells in os.environ["GDS_CELLS"].split():
    layout.read(cells, merge)

# cells of the libraries that the block does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.prune_cell(cell.cell_index(), -1)
top = layout.cell(top_name)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name != top.name and not cell.name.startswith("VIA_")
           and "_BITKIT_16x2_" not in cell.name and cell.parent_cells() > 0]
if missing:
    raise SystemExit("cells without a layout: " + " ".join(sorted(missing)[:10]))

layout.write(os.environ["GDS"])
print(f"wrote {os.environ['GDS']}: top cell {top.name}, {layout.cells()} cells")
