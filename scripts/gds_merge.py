# Streams a routed DEF to GDS in KLayout, with the platform's layer map, and
# places the kit's cell layouts under it as instances.
#
#   klayout -zz -r scripts/gds_merge.py -rd def_file=FINAL.def -rd top=NAME -rd out=FINAL.gds
#       [-rd macro_lefs=A.lef,B.lef] [-rd macro_gds=BLOCK.gds] [-rd abstract=PATTERN]
#
# A hardened block's cell is filled from its own GDS. A macro that the kit
# gives as an abstract only (fakeram) stays an empty cell when its name
# matches the abstract pattern.
# FLOW_HOME locates the ASAP7 platform. The LEF files are given by absolute
# path: a technology file's own LEF paths count from the DEF's folder, and a
# DEF streamed from elsewhere loses its vias with only a warning.
import fnmatch
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("R", "L", "SL")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
for name in ("macro_lefs", "macro_gds", "abstract"):
    if name not in globals():
        globals()[name] = ""
lefs += [os.path.abspath(path) for path in macro_lefs.split(",") if path]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
# The DEF's folder holds the tile's own abstract, which must not be read as a
# cell of the layout.
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELLS FROM THE KIT
# The DEF reader makes each cell from its LEF. Those cells are emptied and
# filled again from the kit's GDS, and vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# HARDENED BLOCKS
# Each block's GDS overwrites its abstract. Its copies of the kit's cells and
# vias carry the same names and layouts as the top's.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in [path for path in macro_gds.split(",") if path]:
    layout.read(os.path.abspath(path), block_options)

# TOP ONLY
# The kit's GDS holds every cell of the library: only those under the top
# are kept.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and abstract and fnmatch.fnmatch(cell.name, abstract):
        print(f"abstract cell {cell.name} left empty")
    elif cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not under {top}")
        errors += 1
merged.write(out)
print(f"wrote {out}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
