#!/usr/bin/env python3
"""Check that a merged GDS holds a layout for every macro its netlists place."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

import klayout.db as db


# Count the macro instances of one module in a netlist
def placed_masters(netlist, module, masters):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"check_gds_cells: no module {module} in {netlist}")
    counts = Counter()
    for line in match.group(1).split("\n"):
        words = line.split()
        if len(words) >= 2 and any(fnmatch.fnmatch(words[0], pattern) for pattern in masters):
            counts[words[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="MODULE=FILE, the top first")
    parser.add_argument("--macro", action="append", required=True, help="master name pattern")
    parser.add_argument("--allow-empty", action="append", default=[], help="cell name pattern")
    args = parser.parse_args()

    # Count what the netlists place, through the partitions
    netlists = [item.split("=", 1) for item in args.netlist]
    modules = [module for module, _ in netlists]
    counts = {module: placed_masters(path, module, args.macro + modules) for module, path in netlists}
    expected = Counter()

    def expand(module, factor):
        for master, number in counts[module].items():
            expected[master] += factor * number
            if master in counts:
                expand(master, factor * number)

    expand(args.top, 1)
    print(f"check_gds_cells: the netlists place {dict(sorted(expected.items()))} in {args.top}")

    layout = db.Layout()
    layout.read(args.gds)
    print(f"check_gds_cells: read {args.gds}, {layout.cells()} cells")
    failures = []
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")

    # Count the placed instances of each master under the top
    #
    # The merge renames a cell that two source files both define by appending $N, so
    # a partition's SRAM can stand under such a name. A copy counts for its master
    # only with the master's outline.
    called = set(top.called_cells()) | {top.cell_index()}
    placements = Counter({index: 0 for index in called})
    placements[top.cell_index()] = 1
    for index in [index for index in layout.each_cell_top_down() if index in called]:
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] += placements[index] * size
    found = Counter()
    copies = Counter()
    for index, number in placements.items():
        cell = layout.cell(index)
        master = re.sub(r"\$\d+$", "", cell.name)
        if master not in expected or number == 0:
            continue
        original = layout.cell(master)
        if cell.name != master:
            if original is None or original.bbox() != cell.bbox():
                failures.append(f"{cell.name} does not have the outline of {master}")
                continue
            copies[cell.name] += number
        found[master] += number
    for master, number in sorted(expected.items()):
        if found.get(master, 0) != number:
            failures.append(f"{master} is placed {found.get(master, 0)} times in the GDS, {number} in the netlists")
    for name, number in sorted(copies.items()):
        print(f"NOTE {name} is a renamed copy with the outline of its master, placed {number} times")

    # Every cell that the top calls must have a layout of its own
    for index in top.called_cells():
        cell = layout.cell(index)
        allowed = any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty)
        if cell.is_ghost_cell():
            failures.append(f"{cell.name} is referenced but not defined")
        elif cell.bbox().empty() and not allowed:
            failures.append(f"{cell.name} is empty")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_gds_cells: {len(failures)} faults in {args.gds}")
        sys.exit(1)
    print(f"PASS every macro and cell under {args.top} resolves in {args.gds}: "
          + ", ".join(f"{master} x{number}" for master, number in sorted(expected.items())))


if __name__ == "__main__":
    main()
