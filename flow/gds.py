#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py  GDS of a routed level from DEF and cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block, taken whole from the top cell of its own GDS")
    parser.add_argument("--black-box", action="append", default=[], metavar="NAME",
                        help="a macro without layout, left as an empty cell")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()

    # ========================================================================
    # Design from DEF, with the platform's layer map
    # ========================================================================

    # LEF paths are given absolute, since the reader would count relative ones
    # from the DEF's folder and drop the vias that it cannot find.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # ========================================================================
    # Cells emptied of their LEF views
    # ========================================================================

    # Via cells stay as the DEF drew them. The LEFs' macros are filled from
    # their own layouts below.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()

    # ========================================================================
    # Standard cells
    # ========================================================================

    for path in args.cells:
        layout.read(path)

    # ========================================================================
    # Hardened blocks
    # ========================================================================

    # A block comes whole from its own GDS, with its cells under new names
    # where they clash with the top's.
    blocks = dict(entry.split("=", 1) for entry in args.block)
    for name, path in blocks.items():
        source = db.Layout()
        source.read(path)
        if not source.has_cell(name) or not layout.has_cell(name):
            sys.exit(f"gds: block {name} is missing from {path} or from the DEF")
        layout.cell(name).copy_tree(source.cell(name))

    # ========================================================================
    # Checks
    # ========================================================================

    black_boxes = set(args.black_box)
    empty = sorted(name for name in masters
                   if layout.has_cell(name) and layout.cell(name).is_empty() and name not in black_boxes)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, first {empty[0]}")

    # ========================================================================
    # Top cell and what lies under it
    # ========================================================================

    # Copying the top cell's tree leaves behind the library cells that the
    # design does not use.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # No timestamps, so that the same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)

    print(f"gds: {args.out}, {result.cells()} cells, top {args.top}, "
          f"black boxes {', '.join(sorted(black_boxes & masters)) or 'none'}")


if __name__ == "__main__":
    main()
