import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = globals()["def"]
out_path = globals()["out"]
extra_lefs = globals().get("lefs", "").split()
blocks = globals().get("blocks", "").split()
allowed_empty = set(globals().get("empty", "").split())

# LAYER MAP AND LEFS
# The LEF paths are given in full, because the technology file counts its
# own from the DEF's folder and the GDS would silently lose its vias.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
lefs += [os.path.abspath(path) for path in extra_lefs]
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
# Every cell is taken as a foreign layout, so no LEF geometry is drawn for it.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# A cell is filled only while it is still empty, so a cell shared by the
# partitions and the kit is never drawn twice.
sources = [os.path.abspath(path) for path in blocks]
sources += sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in sources:
    layout.read(path, read_options)

# UNUSED CELLS
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top.cell_index():
        layout.cell(cell_index).prune_cell()

# CHECK
# Only the cells named in 'empty' (SRAMs, PLL) may stay without a layout.
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and cell.name not in allowed_empty:
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_path)
print("wrote %s, top cell %s, %d cells" % (out_path, top.name, len(top.called_cells()) + 1))
