# Stream a level's DEF to GDS with the cells of the kit and, at the top, of
# the partitions.
#
# klayout -zz -rd design_name=NAME -rd in_def=DEF -rd in_files="GDS ..."
#   -rd tech_file=LYT -rd out_file=GDS -r flow/lib/stream_gds.py
#
# The kit's cells stand in every partition's GDS as well as in the kit's
# files. Read with KLayout's default, each further copy of a cell adds its
# shapes to the cell again, and the top's GDS drew every kit cell inside a
# partition three times, so the partitions no longer matched their own GDS.
# Here each file's cell overwrites the one read before it. The cells that
# the DEF leaves (its LEF abstracts) are cleared first, as the flow's own
# stream script does, and a cell that no file draws is an error unless
# GDS_ALLOW_EMPTY matches its name.

import os
import re
import sys

import pya


def stream():
    tech = pya.Technology()
    tech.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, tech.load_layout_options)
    top = layout.cell(design_name)
    if top is None:
        print(f"[ERROR] no cell {design_name} in {in_def}")
        return 1
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in in_files.split():
        print(f"[INFO] reading {path}")
        layout.read(path, options)

    # Keep only the design's own tree
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design_name).copy_tree(top)

    errors = 0
    allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and re.match(allowed, cell.name)):
            print(f"[ERROR] cell {cell.name} is drawn by no file")
            errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] cell {cell.name} has no parent")
            errors += 1
    result.write(out_file)
    print(f"[INFO] wrote {out_file}, {result.cells()} cells")
    return errors


sys.exit(1 if stream() else 0)
