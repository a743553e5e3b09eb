import os
import re
import sys

import pya


def merge(tech_file, lef_files, cell_files, def_file, top_name, lef_views, out_file):
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # the reader counts a relative LEF path from the DEF's folder, so every LEF is made absolute here. A macro whose
    # LEF it misses becomes a dummy without a size, and a flipped instance of it then lands one height too low.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    # every macro is read from its LEF first, which gives each SRAM a cell of its own at its place
    options.lefdef_config.macro_resolution_mode = 1

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"[ERROR] no cell {top_name} in {def_file}")
        return 1

    drawn = set()
    for path in cell_files:
        cells = pya.Layout()
        cells.read(path)
        drawn.update(cell.name for cell in cells.each_cell())

    # the kit's cells are emptied and filled again from its GDS, and vias stay
    # the SRAMs have no layout in the kit and stay empty, so that sign-off reads them as black boxes at their pins,
    # because their LEF views put each signal pin 24 nm from the M4 supply strip of its row, which the deck then
    # counts as a spacing fault of the block
    pattern = re.compile(lef_views) if lef_views else None
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in drawn or (pattern is not None and pattern.fullmatch(cell.name)):
            cell.clear()
    for path in cell_files:
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    # only the cells that lef_views names may be black boxes, and no other cell may stay empty
    errors = 0
    lef_only = []
    for cell in merged.each_cell():
        if cell.name == top_name or cell.name.startswith("VIA"):
            continue
        if cell.name not in drawn:
            lef_only.append(cell.name)
            if pattern is None or not pattern.fullmatch(cell.name):
                print(f"[ERROR] {cell.name} is in no cell GDS")
                errors += 1
        if cell.is_empty() and (pattern is None or not pattern.fullmatch(cell.name)):
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"[ERROR] {cell.name} is not placed in {top_name}")
            errors += 1

    print(f"[INFO] black boxes: {' '.join(sorted(lef_only)) or 'none'}")
    print(f"[INFO] {sum(1 for _ in merged.each_cell())} cells, top {top_name}, {errors} errors")

    merged.write(out_file)
    return errors


errors = merge(tech, lefs.split(), cells.split(), def_file, top, lef_views, out)  # noqa: F821 (set by -rd)
sys.exit(1 if errors else 0)
