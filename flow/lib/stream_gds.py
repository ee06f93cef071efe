# Stream a level's DEF to GDS with the cells of the kit and, at the top, of
# the partitions.
#
# klayout -zz -rd design_name=NAME -rd in_def=DEF -rd in_files="GDS ..."
#   -rd tech_file=LYT -rd out_file=GDS -r flow/lib/stream_gds.py
#
# The flow's own stream script reads every file into one layout, and
# KLayout then adds a second cell's shapes to a cell of the same name. Each
# partition's GDS carries the kit's cells that it uses and via cells that
# its own DEF generated, so in the top's GDS every kit cell inside a
# partition was drawn up to three times, and a via cell named alike in two
# DEFs (VIA_VIA45_1_2_58_58, with a wider M4 enclosure at the top) took the
# shapes of both. Overwriting instead lost the top's own enclosures.
#
# Here the kit's files are read once into the DEF's layout, whose LEF
# abstracts are cleared first. A file that holds a cell of the DEF (at the
# top, a partition) is read into a layout of its own: its top cell's shapes
# and instances are copied into the DEF's empty cell, kit cells are taken
# from the kit, and every other cell (its generated vias) is copied under
# the partition's name as a prefix. A cell that no file draws is an error
# unless GDS_ALLOW_EMPTY matches its name.

import os
import re
import sys

import pya


def copy_shapes(source, source_cell, target, target_cell):
    for index in source.layer_indexes():
        info = source.get_info(index)
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(target.layer(info.layer, info.datatype)).insert(shapes)


def copy_partition(layout, path):
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        source.transform(pya.ICplxTrans(source.dbu / layout.dbu))
        source.dbu = layout.dbu
    tops = [cell for cell in source.top_cells()]
    if len(tops) != 1 or layout.cell(tops[0].name) is None:
        print(f"[ERROR] {path} has no single top cell that the DEF places")
        return 1
    top = tops[0]
    target = layout.cell(top.name)
    if not target.is_empty():
        print(f"[ERROR] cell {top.name} is drawn twice")
        return 1

    # Cells of the partition, by source index: kit cells and other shared
    # macros keep their name, the rest get the partition's prefix
    mapped = {}

    def target_index(index):
        if index in mapped:
            return mapped[index]
        cell = source.cell(index)
        shared = layout.cell(cell.name)
        if shared is not None and not cell.name.startswith("VIA_"):
            mapped[index] = shared.cell_index()
            return mapped[index]
        own = layout.create_cell(f"{top.name}_{cell.name}")
        copy_shapes(source, cell, layout, own)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = target_index(instance.cell_index)
            own.insert(array)
        mapped[index] = own.cell_index()
        return mapped[index]

    copy_shapes(source, top, layout, target)
    for instance in top.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_index(instance.cell_index)
        target.insert(array)
    print(f"[INFO] {top.name} from {path}, {len(mapped)} cells beneath it")
    return 0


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

    errors = 0
    partitions = []
    for path in in_files.split():
        source = pya.Layout()
        source.read(path)
        names = [cell.name for cell in source.top_cells()]
        if len(names) == 1 and layout.cell(names[0]) is not None and layout.cell(names[0]).child_instances() == 0 \
                and source.cell(names[0]).child_instances() > 0 and names[0] != design_name:
            partitions.append(path)
        else:
            print(f"[INFO] reading {path}")
            layout.read(path)
    for path in partitions:
        errors += copy_partition(layout, path)

    # Keep only the design's own tree
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design_name).copy_tree(top)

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
