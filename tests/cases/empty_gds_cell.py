#!/usr/bin/env python3
"""Copy a GDS with one cell emptied of its shapes and instances."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"empty_gds_cell: no cell {args.cell} in {args.gds}")
    cell.clear()
    print(f"empty_gds_cell: emptied {args.cell}")

    layout.write(args.output)
    print(f"empty_gds_cell: wrote {args.output}")


if __name__ == "__main__":
    main()
