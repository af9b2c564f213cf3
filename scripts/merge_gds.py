# ----------------------------------------------------------------------
# merge_gds.py
# Routed DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-timestamps", action="store_true",
                        help="write zero dates, so that the file's checksum rebuilds")
    return parser.parse_args()


def main():
    args = parse_arguments()

    # The technology's LEF paths count from the DEF's folder, so every LEF
    # is given by its full path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells keep only what the DEF drew in them (vias), and take their
    # layout from the GDS files.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Only the named cells may stay empty; a missing cell layout fails.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    empty = []
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"orphan cell {cell.name}")
            faults += 1
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"cell {cell.name} has no layout")
                faults += 1
    for name in sorted(set(empty)):
        print(f"black box {name}")

    instances = sum(1 for _ in merged.cell(args.top).each_inst())
    print(f"cells {merged.cells()}, instances in {args.top} {instances}")
    if faults:
        sys.exit(f"{faults} faults, no GDS written")
    if args.no_timestamps:
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_write_timestamps = False
        merged.write(args.out, options)
    else:
        merged.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
