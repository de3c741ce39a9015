#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    cells = db.Layout()
    for path in args.gds:
        cells.read(path)
    drawn = {cell.name for cell in cells.each_cell() if not cell.is_empty()}

    # DEF WITH THE CELLS' OWN LAYOUTS
    # The technology file's LEF and DEF options give the layer map; its LEF paths count from the
    # platform folder, so the files are named here in full.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layouts = [cells]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # CHECK
    # Every placed cell must come with its drawn layout, apart from those allowed to be empty.
    allow_empty = re.compile(args.allow_empty)
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    used = {layout.cell(index).name for index in top.each_child_cell()} & masters
    missing = sorted(name for name in used if name not in drawn and not allow_empty.search(name))
    empty = sorted(name for name in used if name not in drawn and allow_empty.search(name))
    if missing:
        sys.exit(f"gds merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Without dates in its header the file repeats exactly, so the views' manifest can hold its hash.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds merge: {args.out}, top cell {top.name}, {len(used)} cell masters, "
          f"{len(empty)} without a layout ({' '.join(empty)})")


if __name__ == "__main__":
    main()
