#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks, read after the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map
    # The LEF files are named in full, because the technology file gives
    # them relative to the DEF's folder and vias go missing with only a
    # warning when that path does not resolve.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The abstracts that the LEF gave each cell are cleared, and the kit's
    # GDS fills the cells of the same name.
    macros = lef_macros(args.lef)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    # HARDENED BLOCKS
    # A block's layout holds the same standard cells again. Its cells replace
    # those of the same name, so that no shape is drawn twice.
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.blocks:
        layout.read(path, replace)

    # MISSING LAYOUTS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(empty):
        print(f"no layout, left empty: {name}")
    if missing:
        for name in sorted(missing):
            print(f"error: no layout for {name}", file=sys.stderr)
        return 1

    # TOP HIERARCHY ONLY
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No write time in the library and cell headers, so that the same DEF
    # always gives the same bytes.
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"wrote {args.out}: top cell {top.name}, {len(top.called_cells())} cells below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
