"""Routed DEF to GDS, with the layouts of its cells and blocks merged in"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("out")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[],
                        help="cells that may stay without a layout")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
    lefdef.read_lef_with_def = False
    # Cells named FOREIGN in their LEF come in empty and take the GDS below
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The cells' and blocks' own layouts fill the placeholders of the DEF. A
    # block's GDS holds its own copies of the library cells, which are
    # skipped, so that no cell gets its shapes twice.
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, reading)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            continue
        if cell.parent_cells() > 0:
            missing.append(cell.name)
    if missing:
        print("cells without a layout: " + ", ".join(sorted(missing)[:20]), file=sys.stderr)
        sys.exit(1)

    # Only the design's own tree goes out, without the libraries' other cells
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(top.name)
    out_top.copy_tree(top)
    # No date stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    out.write(args.out, options)
    print(f"{args.out}: {out.cells()} cells, top {top.name}")


if __name__ == "__main__":
    main()
