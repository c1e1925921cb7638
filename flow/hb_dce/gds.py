import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")

# LAYOUT FROM DEF
# Cells read from the LEF views are emptied, so that only their GDS fills them.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds_file in gds_files.split(","):
    print("Merging %s" % gds_file)
    layout.read(gds_file)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# CHECKS
allowed = set(name for name in allow_empty.split(",") if name)
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
for name in empty:
    print("%s cell %s is empty" % ("Warning:" if name in allowed else "Error:", name))
orphans = [cell.name for cell in merged.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in orphans:
    print("Error: cell %s is an orphan" % name)

merged.write(out_file)
print("Wrote %s" % out_file)
if set(empty) - allowed or orphans:
    sys.exit(1)
