# GDS of a routed level, with kit cells and hardened blocks as instances

import os
import sys
import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
top_name = os.environ["GDS_TOP"]

# Macro LEFs and block layouts, and the cells that have no layout at all and
# are checked as black boxes. The reader takes relative LEF paths from the
# DEF's folder, so every path is made absolute.
macro_lefs = [os.path.abspath(path) for path in os.environ.get("GDS_MACRO_LEFS", "").split()]
block_layouts = [os.path.abspath(path) for path in os.environ.get("GDS_BLOCKS", "").split()]
black_boxes = set(os.environ.get("GDS_BLACK_BOXES", "").split())

# layer map and reader options of the platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Every LEF and layout is named by its full path, because the technology file
# names its LEF relative to the DEF's folder and a DEF read from elsewhere
# would lose its vias with only a warning.
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
] + macro_lefs
config.macro_layout_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
]
# Cells come from their layouts alone, never from the LEF abstracts.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)

# A block's cell takes its routed layout. Its kit cells are the same as those
# already read, so they are overwritten with equal ones.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block_layout in block_layouts:
    layout.read(block_layout, merge)

top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# every placed cell but the black boxes has a layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in black_boxes:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# one top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"gds: top cells {tops}, expected {top_name} alone")

layout.write(gds_file)
print(f"gds: {gds_file} with {len(list(top.each_child_cell()))} cell masters and {top.child_instances()} instances")
