"""Stream a routed DEF to GDS with the cells' and macros' own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of DEF layers to GDS layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF files, map and cell layouts are given by full path, so nothing depends on the DEF's folder.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layout_files = args.gds
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # A cell whose layout was not found would stream as an empty box and pass unnoticed.
    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")

    for index in layout.each_top_cell():
        if index != top.cell_index():
            sys.exit(f"gds: a second top cell {layout.cell(index).name}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    cells = sum(1 for _ in top.each_inst())
    print(f"gds: {args.out}, {cells} instances of {sum(1 for _ in top.each_child_cell())} cells")


if __name__ == "__main__":
    main()
