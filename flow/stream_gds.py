import sys

import pya

# The platform's technology file gives the DEF layer map. Its LEF path is relative and
# would resolve against the DEF's folder, so the LEFs are passed with full paths.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# Every cell but the vias that the DEF reader made, and the macros that have no layout
# of their own (abstracts, named in 'abstracts'), is emptied of its LEF shapes and filled
# from the GDS files: the platform's cells, then a hardened block's own stream. A cell
# that a later file holds too is overwritten, so cells that both hold are not doubled.
kept = set(globals().get("abstracts", "").split())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.name not in kept:
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds.split():
    layout.read(path, gds_options)

# Only the design's own tree is written, so cells of the libraries that it does not use
# stay out of the stream. The abstracts stay in it as empty cells, as sign-off reads them
# as black boxes from their LEFs.
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in kept]
orphans = [cell.name for cell in stream.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    print("gds: cells without layout: %s; orphan cells: %s" % (" ".join(empty), " ".join(orphans)))
    sys.exit(1)

stream.write(gds)
print("gds: %s, %d cells" % (gds, sum(1 for _ in stream.each_cell())))
