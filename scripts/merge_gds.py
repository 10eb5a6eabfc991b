# ----------------------------------------------------------------------------
# merge_gds.py  Stream the final DEF and merge the cell layouts
# ----------------------------------------------------------------------------

# Run in KLayout: klayout -b -zz -r merge_gds.py -rd def_file=... -rd output=...
# -rd layer_map=... -rd lefs="..." -rd gds="...". The variables arrive as
# globals of the script.

import sys

import pya

# ----------------------------------------------------------------------------
# DEF with its LEF views
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_fills = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {top.name}: {layout.cells()} cells")

# The views from LEF are dropped, so that the cells' own layouts replace
# them. Via cells and fill that the DEF itself made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for path in gds.split():
    layout.read(path)
    print(f"merged {path}")

# Every cell that the design places must have a layout now. An empty one
# means that a GDS file is missing, and the stream would pass with holes.
used = set()
for index in top.each_child_cell():
    used.add(index)
empty = [layout.cell(index).name for index in sorted(used)
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if empty:
    print(f"ERROR: {len(empty)} cells have no layout, first {', '.join(empty[:5])}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(output)
print(f"wrote {output}: {len(used)} masters under {top.name}")
