import glob
import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram_256x64", "fakeram7_128x64"]

# The technology's LEF paths count from the DEF's folder, so every LEF is given here by its
# full path instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in "R L SL".split()),
    *(os.path.join(platform, "lef", f"{macro}.lef") for macro in macros),
]

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# cell layouts
library = db.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" not in path:
        library.read(path)
if library.dbu != layout.dbu:
    sys.exit(f"cell GDS unit {library.dbu} differs from the layout's {layout.dbu}")

# Each cell drawn from its LEF is replaced by its layout, under the same name, so instances stay.
# The SRAMs have no layout and are left empty, as black boxes.
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if cell.name in macros:
        cell.clear()
    elif source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif "_ASAP7_75t_" in cell.name:
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without a layout: {', '.join(sorted(missing))}")

# The DRC deck reads metal on datatype 0 only, so the port shapes are copied there from the pin
# datatype.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

layout.write(output)
print(f"{output}: {replaced} cells from their layouts, {len(macros)} SRAMs as black boxes, top {top.name}")
