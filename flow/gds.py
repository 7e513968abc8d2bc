"""GDS merge of a routed level"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # The reader takes LEF paths relative to the DEF's folder and skips a missing LEF with only a warning,
    # so a block's abstract would become an empty cell placed without its size.
    missing = [path for path in args.lef + args.gds if not os.path.isfile(path)]
    if missing:
        print(f"FAIL: missing {' '.join(missing)}")
        return 1
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: no cell {args.top} in {args.def_file}")
        return 1
    print(f"read {args.def_file}: {layout.cells()} cells")

    # Empty the cells that the GDS files supply, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True

    # Fill them from the cell and macro layouts
    # A cell that is already drawn is kept, so a macro's copies of the standard cells add nothing.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)
        print(f"merged {gds}")

    # Copy the top alone
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    # Check for cells without layout and for orphans
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"empty cell {cell.name} allowed, because the kit ships no layout for it")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    output.write(args.output, save)
    print(f"wrote {args.output}: {output.cells()} cells")
    if errors:
        print(f"FAIL: {errors} cells without layout")
        return 1
    print("PASS: every cell has its layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
