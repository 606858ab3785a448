# GDS stream-out

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEFs given by absolute path
    # The kit's .lyt names its LEFs relative to the DEF's folder, and a DEF read from any other
    # folder would silently lose its vias, so the list is replaced here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.design}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Empty every cell except the vias, then read the cell layouts over them
    # A later file replaces a cell that an earlier one brought, so a block's GDS that carries
    # the kit's cells again does not draw them twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for name in args.gds:
        layout.read(name, merge)
        print(f"gds: merged {name}")

    # Copy the design's tree alone into the output
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.design).copy_tree(top)

    # Stop on a cell without layout, unless it may stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout in the kit and stays empty")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != args.design and cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is not placed in {args.design}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    output.write(args.out, save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
