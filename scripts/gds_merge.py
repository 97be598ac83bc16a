#!/usr/bin/env python3
# ==================================================================
# gds_merge.py : final DEF and cell layouts into one GDS
# ==================================================================

import argparse
import re
import sys

import klayout.db as db


def read_def(def_file, technology, lef_files):
    """The DEF with the platform's LEF/DEF layer map and reader options."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to a DEF in the flow's
    # own folders, so the LEF files are given here in full.
    config.lef_files = lef_files
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # Cells stand in the DEF's layout as their LEF abstracts: these are
    # emptied and filled again from the cell layouts.  Vias are the DEF's
    # own and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # A cell with no layout is an error unless it is listed; the RAMs,
    # which the platform ships without one, stay empty as black boxes.
    allowed = re.compile(args.empty) if args.empty else None
    missing, empty = [], []
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        (empty if allowed and allowed.fullmatch(cell.name) else missing).append(cell.name)
    orphans = [cell.name for cell in merged.top_cells() if cell.name != args.top]
    if empty:
        print(f"gds_merge: left empty as black boxes: {' '.join(sorted(empty))}")
    if missing or orphans:
        for name in sorted(missing):
            print(f"gds_merge: no layout for {name}", file=sys.stderr)
        for name in sorted(orphans):
            print(f"gds_merge: cell {name} is outside {args.top}", file=sys.stderr)
        sys.exit(1)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    merged.write(args.out, options)
    print(f"gds_merge: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
