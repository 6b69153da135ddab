import os
import re
import sys

import klayout.db as kdb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design, def_file, out_file = sys.argv[1:4]
# KLayout reads LEF paths from the DEF's folder, so a block's LEF is named in full: given relative, it was not found,
# and the mirrored partitions of the top landed a partition height away from their place.
block_lefs = [os.path.abspath(name) for name in sys.argv[4:] if name.endswith(".lef")]
block_layouts = [name for name in sys.argv[4:] if name.endswith(".gds")]

# LEF AND DEF
# The LEF paths are given in full, because the technology file names them relative to the DEF's folder.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]
lefs += block_lefs
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# Every child cell from the LEF is emptied and filled again from the cells' own GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
for name in block_layouts:
    layout.read(name)

output = kdb.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# The kit's register files come as LEF abstracts with no layout, so their cells stay empty.
abstract_only = re.compile(r"^fakeregfile_")
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not abstract_only.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)
# The stream carries no date, so one database always gives the same bytes and the level check can match them.
save = kdb.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(out_file, save)
print(f"{out_file}: {sum(1 for _ in output.each_cell())} cells")
