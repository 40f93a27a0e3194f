import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S MAP
    # The LEF files are named in full, since the technology file gives them relative to the DEF's
    # folder and a DEF read from elsewhere would lose its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # CELL LAYOUTS
    # Every cell but the top and the vias is emptied and filled again from the kit's layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1

    # PINS
    # Port shapes come on the pin datatype only; a copy on the drawn layer makes them metal for
    # the DRC deck too.
    pin_datatype = options.lefdef_config.pins_datatype
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != pin_datatype:
            continue
        shapes = merged_top.shapes(index)
        drawn = merged.layer(info.layer, 0)
        merged_top.shapes(drawn).insert(shapes)
        copied += shapes.size()
    print(f"gds: {copied} pin shapes copied to the drawn layers")

    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")
    # No time stamps, so that a rebuild of the same database gives the same file and checksum.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
