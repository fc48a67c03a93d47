import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["TOP"]

# Reader settings of the kit's technology, with the LEFs named by absolute path, since the technology file finds
# them relative to the DEF's folder and a DEF read from elsewhere would lose its vias. The tile's abstract and the
# SRAM's LEF give the outlines of the blocks.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    + [os.path.abspath(path) for path in os.environ["BLOCK_LEFS"].split()]
)

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)

# The cells and blocks come in as LEF outlines. Empty them, but keep the vias, and read the kit's layouts and the
# tile's own GDS into them. The tile's GDS holds the kit's cells too, which it overwrites with the same layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["BLOCK_GDS"].split():
    layout.read(path, overwrite)

# The DEF's pins land on the pin datatype alone. The deck reads metal from the drawing datatype, so the pin
# shapes are copied there too.
drawing, pin = 0, 251
metals = [19, 20] + [10 * n for n in range(3, 10)]
for number in metals:
    source = layout.find_layer(number, pin)
    if source is None:
        continue
    target = layout.layer(number, drawing)
    top.shapes(target).insert(top.shapes(source))

# the top cell and what it places, nothing else
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The kit's register file comes without a layout, so its cell stays an empty outline.
allowed_empty = re.compile(os.environ.get("ALLOW_EMPTY", "fake.*"))
faults = []
empty = []
for cell in result.each_cell():
    if cell.name != top_name and cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            faults.append(f"{cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        faults.append(f"{cell.name} is placed nowhere")
for fault in faults[:20]:
    print(f"ERROR: {fault}")
if faults:
    sys.exit(1)

result.write(os.environ["GDS"])
print(f"gds: {top_name} with {result.cells() - 1} cells written to {os.environ['GDS']}, empty: {' '.join(empty)}")
