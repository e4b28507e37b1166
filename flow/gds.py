"""GDS of a routed level: its DEF with the kit's cells and any block's own GDS."""

import glob
import os
import sys

import klayout.db as db

# The reader takes LEF and GDS paths from the DEF's folder, so every path
# is made absolute first.
definition, output = (os.path.abspath(path) for path in sys.argv[1:3])
platform = os.path.abspath(os.environ["PLATFORM_DIR"])
block_lefs = [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]
block_layouts = [os.path.abspath(path) for path in os.environ.get("MACRO_GDS", "").split()]

# Layers and LEF
# The technology file names its LEF relative to the flow's folder, so the
# list is given here in full. A missing LEF would cost the vias, with a
# warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lefs += block_lefs
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"missing LEF {lef}")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# Cell layouts
# Every cell and block comes from its GDS rather than from its LEF view.
# A block's GDS holds kit cells too, and those are the same as the kit's.
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for layout_file in block_layouts:
    if not os.path.isfile(layout_file):
        sys.exit(f"missing block GDS {layout_file}")
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = block_layouts + cell_layouts

layout = db.Layout()
layout.read(definition, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# Every cell under the top must have a layout
empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")

# Via cells
# The reader makes a cell of each via of the DEF (VIA_VIA12). A block's
# GDS brings its own of the same names, so each level's vias take the
# level's name in front, and a parent never meets a clash.
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        cell.name = f"{top.name}_{cell.name}"

clashes = sorted(layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name)
if clashes:
    sys.exit(f"cells read twice under one name: {' '.join(clashes[:10])}")

names = [layout.cell(index).name for index in top.called_cells()]

os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
top.write(output)
print(f"{output}: top cell {top.name}, {len(names)} cells below it")
