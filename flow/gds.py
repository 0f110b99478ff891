#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may keep their LEF view")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Make every path absolute, because the reader looks for LEF and layout files from the DEF's folder
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.gds = [os.path.abspath(path) for path in args.gds]
    args.blocks = [os.path.abspath(path) for path in args.blocks]

    # Read the DEF with the platform's layer map, taking cell layouts from the GDS files
    technology = db.Technology.create_technology("flow")
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)

    # Put each hardened block's own layout in place of its abstract
    # The reader leaves a block that has a LEF abstract as an empty cell, even with its layout among the others.
    for path in args.blocks:
        print(f"gds: reading block {path}")
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, block_options)

    # Check that every placed master found a layout
    # The reader makes a cell of each via, named after it, which needs no layout.
    drawn = set()
    for path in args.gds + args.blocks:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    top = layout.top_cell()
    used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
    used = {name for name in used if not name.startswith("VIA_")}
    missing = sorted(name for name in used if name not in drawn or layout.cell(name).bbox().empty())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    for name in missing:
        print(f"gds: {name} has no layout of its own")
    if refused:
        print(f"gds: {len(refused)} masters without a layout: {' '.join(refused)}")
        return 1

    # Write the merged layout under the level's name
    top.name = args.top
    layout.write(args.out)
    print(f"gds: wrote {args.out}, {len(used)} masters, {len(missing)} without a layout of their own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
