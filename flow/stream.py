# ============================================================================
# stream.py : DEF to GDS with KLayout, cells kept as instances
# ============================================================================

import pya

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The partitions come first, then the kit's cells. A cell that is already
# read is skipped, so the standard cells inside a partition and at the top
# are one copy each.
cells = pya.Layout()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    cells.read(path, merge)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# No cell takes its LEF geometry. Each is an instance of its layout above,
# and cells without one (the kit's fakeram macros) stay empty and are judged
# by their pins.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [cells]

layout = pya.Layout()
layout.read(define, options)
top = layout.top_cell()

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.is_empty()))
print("stream: %d cells without layout: %s" % (len(empty), " ".join(empty)))

missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    print("stream: no layout for %s" % " ".join(missing))
    raise SystemExit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Only the design's own tree is written, which drops the unused cells that
# the kit's libraries bring along.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_all_layers()
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(out, save)
print("stream: wrote %s, top cell %s" % (out, top.name))
