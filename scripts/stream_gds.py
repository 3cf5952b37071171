#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's layer map.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, the blocks' first")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader takes LEF paths from the DEF's folder and makes an empty
    # macro, with only a warning, for a LEF that it does not find there. A
    # mirrored block then lands outside the die, so the paths go in full.
    lefs = [os.path.abspath(path) for path in args.lef]
    absent = [path for path in lefs if not os.path.isfile(path)]
    if absent:
        sys.exit(f"LEF not found: {' '.join(absent)}")
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each cell that the DEF places is an empty cell here, filled from the
    # first layout that draws it. Cells kept from an earlier file are not
    # drawn again, so a block's cells and the kit's are not doubled.
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, reading)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.empty):
                missing.append(cell.name)
    if missing:
        sys.exit(f"cells without a layout: {' '.join(sorted(missing)[:20])}")

    # Every block lies inside the die. Rails and their vias at the die's
    # edge stand out by half a rail, so 0.1 um is allowed.
    with open(args.def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                def_units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) / def_units for value in re.findall(r"-?\d+", line)]
                break
        else:
            sys.exit(f"{args.def_file}: no DIEAREA")
    die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3]).enlarged(0.1, 0.1).to_itype(layout.dbu)
    block_size = int(5.0 / layout.dbu)
    blocks = [instance for instance in top.each_inst()
              if instance.bbox().width() > block_size and instance.bbox().height() > block_size]
    outside = [f"{instance.cell.name} at {instance.dbbox()}" for instance in blocks
               if not die.contains(instance.bbox().p1) or not die.contains(instance.bbox().p2)]
    if outside:
        sys.exit(f"{len(outside)} blocks outside the die {die.to_dtype(layout.dbu)}: {'; '.join(outside[:5])}")

    # Only the design's own tree goes out: cells of the kit's files that
    # nothing places are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    writing = db.SaveLayoutOptions()
    writing.format = "GDS2"
    layout.write(args.out, writing)
    print(f"GDS {args.out}: {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
