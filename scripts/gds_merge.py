"""Stream a routed DEF to GDS with the layouts of its standard cells.

Run with a Python that has the klayout module. The DEF is read through the
platform's LEF/DEF layer map, and each standard cell's abstract is then
replaced by its layout from the library GDS. Macros without a GDS keep their
LEF abstract and stand as black boxes.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF holds no cell {args.top}")

    # the library layouts replace the abstracts that came from the LEF
    via_prefix = options.lefdef_config.via_cellname_prefix
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in masters if not name.startswith(via_prefix)}
    drawn = set()
    library = db.LoadLayoutOptions()
    library.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        drawn |= {cell.name for cell in cells.each_cell()}
        layout.read(path, library)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in masters - drawn if allowed is None or not allowed.fullmatch(name))
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cell masters have no layout, first {missing[0]}")

    # keep only the design and what it places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(args.output)
    print(f"gds_merge: {args.output} with {len(masters)} cell masters, {len(masters - drawn)} of them black boxes")


if __name__ == "__main__":
    main()
