# ============================================================================
# stream.py : GDS of a routed design with drawn cells
# ============================================================================

import os
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
config.paths_relative_to_cwd = True

# Cells take their drawn layouts, never the LEF abstracts
cells = db.Layout()
for path in os.environ["CELL_GDS"].split():
    cells.read(path)

# A hardened block's GDS holds its own copies of the kit's cells, which are
# skipped, so that every kit cell keeps exactly one layout.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in os.environ.get("BLOCK_GDS", "").split():
    cells.read(path, block_options)
config.macro_layouts = [cells]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.dbu = cells.dbu
layout.read(os.environ["DEF_IN"], options)
top = layout.top_cell()

# A cell that no GDS holds would come out empty and pass unseen
empty = sorted({layout.cell(instance.cell_index).name
                for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# Every block instance must carry its drawn layout, not an abstract
for name in os.environ.get("BLOCK_NAMES", "").split():
    cell = layout.cell(name)
    if cell is None or cell.child_instances() == 0:
        sys.exit(f"stream: block {name} has no drawn layout")

# Time stamps are left out, so that the same DEF streams to the same bytes
# and a tile streamed again keeps the sign-off that the block reads
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.gds2_libname = top.name
layout.write(os.environ["GDS_OUT"], save_options)
print(f"stream: {top.name} with {top.child_instances()} instances, unit {layout.dbu} um")
