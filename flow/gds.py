import glob
import os
import re
import sys

import pya

platform = os.path.abspath(platform)
srams = srams.split()

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# the layer map comes from the platform's technology, the LEF files are named here by full path,
# because the technology's own paths count from the DEF's folder
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    + [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
)
lefdef.read_lef_with_def = False
# cells are left empty by the DEF reader and take their layout from the GDS libraries below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()

for library in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(library)

# every placed cell must have a layout, except the SRAMs, whose kit has none
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not any(re.fullmatch(sram, cell.name) for sram in srams):
        if not cell.name.startswith("VIA") and not cell.name.lower().startswith("via"):
            missing.add(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# only the top and what it places go out
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(os.path.abspath(out))
print(f"gds: {out}, top cell {top.name}, {layout.cells()} cells")
