import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["TOP"]

# reader settings of the kit's technology, with the LEFs named by absolute path, since the technology file
# finds them relative to the DEF's folder and a DEF read from elsewhere would lose its vias
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
]

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)

# The cells come in as LEF outlines. Empty them, but keep the vias, and read the kit's layouts into them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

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

faults = []
for cell in result.each_cell():
    if cell.name != top_name and cell.is_empty():
        faults.append(f"{cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        faults.append(f"{cell.name} is placed nowhere")
for fault in faults[:20]:
    print(f"ERROR: {fault}")
if faults:
    sys.exit(1)

# no dates in the stream, so that the same database gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(os.environ["GDS"], save)
print(f"gds: {top_name} with {result.cells() - 1} cells written to {os.environ['GDS']}")
