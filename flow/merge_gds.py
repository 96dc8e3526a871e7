"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cells' layouts
    layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"merge: read {path}, {layout.cells()} cells")

    # Read the DEF, taking each macro's body from those layouts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = layouts
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.dbu = 0.001
    top = db.Layout()
    top.read(args.def_file, options)
    top_cell = top.top_cell()
    print(f"merge: read {args.def_file}, top cell {top_cell.name}")

    # Stop on a placed cell that has no layout
    empty = []
    for cell_index in top_cell.called_cells():
        cell = top.cell(cell_index)
        if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in args.allow_empty):
            empty.append(cell.name)
    if empty:
        print(f"merge: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1

    # Leave the time stamps out, so that the same layout always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    top.write(args.output, save_options)
    print(f"merge: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
