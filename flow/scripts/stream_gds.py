# -----------------------------------------------------------------------------
# stream_gds.py  DEF to GDS with the kit's cell layouts
# -----------------------------------------------------------------------------
import sys

import pya

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# LEF files are given with absolute paths. The .lyt names them relative to
# the DEF's folder, and a DEF read from elsewhere then loses its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"ERROR: {def_file} has no cell {design}")

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Cells made from LEF are emptied and filled again from the kit's GDS. Vias
# made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

# -----------------------------------------------------------------------------
# Top cell and its hierarchy only
# -----------------------------------------------------------------------------
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

allowed = set(black_boxes.split(",")) if black_boxes else set()
errors = 0
for cell in output.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and cell.name not in allowed:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
print(f"cells {output.cells()}, black boxes {sorted(allowed)}, errors {errors}")
if errors:
    sys.exit(1)
output.write(out_file)
