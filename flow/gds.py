# Merged GDS of txdpd: the DEF's wiring over the kit's cell layouts
# Run by KLayout: klayout -zz -rd def_file=... -rd top=... -rd gds_file=... -r flow/gds.py
import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The .lyt names its LEF relative to the DEF's folder, so the files are
# given here with full paths instead.
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lefs = [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x32", "fakeram7_64x28")]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# Standard cells are emptied and filled from the kit's GDS. The SRAMs have
# no layout in the kit and stay empty cells, to be read as black boxes.
macro_names = {"fakeram7_256x32", "fakeram7_64x28"}
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_") or cell.name in macro_names:
        continue
    cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" not in gds:
        layout.read(gds)

# Only the design's own tree is written.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in macro_names:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# Port shapes come out on the pin datatype alone. They are copied to the
# drawn datatype of their layer, so the wires that end on them touch metal.
pin_datatype = 251
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = merged.layer(info.layer, 0)
    shapes = merged_top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            merged_top.shapes(drawn).insert(shape)
            copied += 1
print(f"port shapes copied to the drawn layers: {copied}")

merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
