#!/usr/bin/env python3
"""Copy a GDS with one shape of one cell moved or removed."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    parser.add_argument("--dx", type=int, default=0, help="database units")
    parser.add_argument("--dy", type=int, default=0, help="database units")
    parser.add_argument("--remove", action="store_true")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"move_gds_shape: no cell {args.cell} in {args.gds}")
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    shapes = [] if index is None else sorted(cell.shapes(index).each(), key=lambda shape: shape.to_s())
    if not shapes:
        sys.exit(f"move_gds_shape: {args.cell} has no shape on {args.layer}")

    # Take the first shape in text order, so that the same input gives the same case
    shape = shapes[0]
    if args.remove:
        print(f"move_gds_shape: removed {shape} from {args.cell}")
        cell.shapes(index).erase(shape)
    else:
        print(f"move_gds_shape: moved {shape} in {args.cell} by {args.dx},{args.dy}")
        shape.transform(db.Trans(args.dx, args.dy))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"move_gds_shape: wrote {args.output}")


if __name__ == "__main__":
    main()
