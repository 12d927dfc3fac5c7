import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay empty (macros without a layout)")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # LAYOUT FROM DEF
    # The technology file gives the layer map and the reader's settings; the LEF files are named
    # here with their full paths, since the file's own paths count from elsewhere.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = options.lefdef_config.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"merge_gds: {path} has a unit of {library.dbu} um, the layout {layout.dbu} um")
        libraries.append(library)

    # Each cell that the DEF places is emptied of its LEF view and takes the layout of the same
    # name. Via cells stay as the reader built them.
    allow_empty = re.compile(args.allow_empty)
    via_prefix = options.lefdef_config.via_cellname_prefix or "VIA_"
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    replaced, empty, missing = 0, [], []
    for name in sorted(placed):
        cell = layout.cell(name)
        if name.startswith(via_prefix):
            continue
        source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty.search(name):
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

    layout.cleanup()
    layout.write(args.out)
    print(f"merge_gds: {replaced} cells from the kit's layouts, {len(empty)} left empty ({', '.join(empty)}), "
          f"top cell {top.name}, written to {args.out}")


if __name__ == "__main__":
    main()
