# Streams a routed DEF to GDS with KLayout, taking each cell's layout from the given
# GDS files. Run as klayout -zz -r scripts/gds_merge.py -rd def=... -rd out=...
# -rd tech=LYT -rd lefs="..." -rd gds="..." [-rd allow_empty=REGEX].
import os
import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)  # noqa: F821
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
    config.read_lef_with_def = False

    # Cells come from the GDS files alone, and LEF gives only their size and pins.
    config.macro_resolution_mode = 2
    libraries = []
    for path in gds.split():  # noqa: F821
        library = pya.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds_merge: {len(top)} top cells after reading {def_file}")
    top = top[0]

    # A block's GDS brings its own copies of the standard cells, which come in as
    # NAME$1. They are the same cells, so their instances go to the first copy.
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.*)\$\d+", cell.name)
        if not match or not layout.has_cell(match.group(1)):
            continue
        first = layout.cell(match.group(1)).cell_index()
        for parent in list(cell.each_parent_inst()):
            parent.child_inst().cell_index = first
        layout.delete_cell(cell.cell_index())

    # A macro with no layout stays empty, which only the allowed names may.
    allowed = re.compile(allow_empty) if allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds_merge: {cell.name} has no layout, allowed")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {' '.join(sorted(empty))}")

    # No time stamps, so that the same layout always gives the same file.
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(out, save)  # noqa: F821
    print(f"gds_merge: wrote {out} with top cell {top.name}")  # noqa: F821


def_file = globals()["def"]
allow_empty = globals().get("allow_empty", "")
main()
