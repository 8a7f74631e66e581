# ===========================================================================
# stream_gds.py  Routed DEF streamed to GDS with the cells' layouts
# ===========================================================================

import pya

# ---------------------------------------------------------------------------
# Reader settings
# ---------------------------------------------------------------------------
# The platform's technology file gives the layer map. Its LEF paths count
# from the DEF's folder, so the LEF files are named in full here instead.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Cells come from the kit's GDS and stay instances. A cell that no GDS
# holds stays empty rather than drawn from its LEF.
lefdef.macro_layout_files = cell_gds_files.split()
lefdef.macro_resolution_mode = 2

# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# Only the level's SRAMs may stay empty, because the kit has no layout of
# them and sign-off takes them as black boxes.
allowed = set(black_boxes.split())
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if cell.name in allowed:
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)))

# The kit's files bring every cell of the library, and those unused go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print(f"Stream: {top.name}, {layout.cells() - 1} cells, to {gds_file}")
