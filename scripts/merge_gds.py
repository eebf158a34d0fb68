#!/usr/bin/env python3
# ----------------------------------------------------------------------
# merge_gds.py: stream a routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology file names its LEF relative to a flow folder, which
    # drops every via without an error when the DEF lies elsewhere.
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def merge_cells(layout, gds_files, top_name):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"merge_gds: no cell {top_name} in the DEF")

    # Cells of the DEF's instances are empty placeholders at this point, and
    # reading the kit's GDS into the same layout fills them by name.
    # A cell that an earlier file has drawn is skipped in later ones, since
    # a block's GDS carries the kit cells it uses and would draw them twice.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in gds_files:
        layout.read(path, options)

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)
    return merged


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    merged = merge_cells(layout, arguments.gds, arguments.top)
    merged.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
