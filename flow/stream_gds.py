# ----------------------------------------------------------------------------
# stream_gds.py  Final GDS from the routed DEF and the kits' layouts
# ----------------------------------------------------------------------------

# klayout -zz -r flow/stream_gds.py -rd routed_def=... -rd out=... -rd lefs="..." -rd gds="..."
# The technology's LEF list is replaced by absolute paths, since paths in a
# .lyt count from the DEF's folder and a DEF read from elsewhere loses its
# vias with only a warning.

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
top_name = "aizawl_msd"

technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed_def, options)
top = layout.cell(top_name)
if top is None:
    print(f"FAIL no cell {top_name} in the DEF")
    sys.exit(1)

# Cells from the LEF are outlines only: emptied, then filled from the GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(layout.cell(top_name))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"FAIL cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"FAIL orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"Wrote {out}: {sum(1 for _ in final.each_cell())} cells")
