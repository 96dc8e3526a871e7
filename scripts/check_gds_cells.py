#!/usr/bin/env python3
"""Check that a merged GDS holds the source layout of every macro its netlists place."""

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

SUFFIX = re.compile(r"\$\d+$")


# Count the macro instances of one module in a netlist
def placed_masters(netlist, module, masters):
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {netlist}: {error.strerror}")
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL no module {module} in {netlist}")
    counts = Counter()
    for line in match.group(1).split("\n"):
        words = line.split()
        if len(words) >= 2 and any(fnmatch.fnmatch(words[0], pattern) for pattern in masters):
            counts[words[0]] += 1
    return counts


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    return layout


class Contents:
    """Per-layer digests and flat shape counts of a layout's cells.

    A subcell is known by its name without the merge's $N suffix and by its own
    contents, so a renamed copy compares equal to the cell it was copied from.
    """

    def __init__(self, layout):
        self.layout = layout
        self.layers = [(index, f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}")
                       for index in layout.layer_indexes()]
        self.memo = {}

    def of(self, cell_index):
        if cell_index in self.memo:
            return self.memo[cell_index]
        cell = self.layout.cell(cell_index)
        lines = defaultdict(list)
        counts = Counter()
        lines["subcells"] = []
        for index, name in self.layers:
            for shape in cell.shapes(index).each():
                lines[name].append(shape.to_s())
                counts[name] += 1
        for instance in cell.each_inst():
            child = self.layout.cell(instance.cell_index)
            place = f"{SUFFIX.sub('', child.name)} {instance.cplx_trans}"
            size = 1
            if instance.is_regular_array():
                place += f" [{instance.a} {instance.b} {instance.na} {instance.nb}]"
                size = instance.na * instance.nb
            if instance.prop_id:
                place += f" {sorted(instance.properties().items())}"
            digests, child_counts = self.of(instance.cell_index)
            for name, value in digests.items():
                lines[name].append(f"{place} {value}")
            for name, number in child_counts.items():
                counts[name] += size * number
        digests = {name: hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
                   for name, items in lines.items()}
        self.memo[cell_index] = (digests, counts)
        return digests, counts


def layer_order(name):
    return tuple(int(part) for part in name.split("/")) if "/" in name else (1 << 30,)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="MODULE=FILE, the top first")
    parser.add_argument("--macro", action="append", required=True, help="master name pattern")
    parser.add_argument("--source", action="append", default=[], help="MASTER=GDS, the layout a master must have")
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
    sources = dict(item.split("=", 1) for item in args.source)

    layout = read_layout(args.gds)
    print(f"check_gds_cells: read {args.gds}, {layout.cells()} cells")
    failures = []
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")

    # Count the placed instances of each master under the top
    #
    # The merge renames a cell that two source files both define by appending $N, so
    # a partition's SRAM can stand under such a name. A copy counts for its master,
    # and its shapes are compared below like the master's.
    called = set(top.called_cells()) | {top.cell_index()}
    placements = Counter({index: 0 for index in called})
    placements[top.cell_index()] = 1
    for index in [index for index in layout.each_cell_top_down() if index in called]:
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] += placements[index] * size
    found = Counter()
    standing = defaultdict(list)
    for index, number in sorted(placements.items()):
        cell = layout.cell(index)
        master = SUFFIX.sub("", cell.name)
        if master not in expected or number == 0:
            continue
        standing[master].append(index)
        found[master] += number
        if cell.name != master:
            print(f"NOTE {cell.name} is a renamed copy of {master}, placed {number} times")
    for master, number in sorted(expected.items()):
        if found.get(master, 0) != number:
            failures.append(f"{master} is placed {found.get(master, 0)} times in the GDS, {number} in the netlists")

    # Compare every cell that stands for a master with the master's source layout
    contents = Contents(layout)
    source_layouts = {}
    for master in sorted(expected):
        path = sources.get(master)
        if path is None:
            failures.append(f"{master} has no source layout to compare with")
            continue
        if path not in source_layouts:
            if not os.path.isfile(path):
                failures.append(f"{master}'s source layout {path} does not exist")
                continue
            source_layouts[path] = Contents(read_layout(path))
            print(f"check_gds_cells: read {path}")
        source = source_layouts[path]
        source_cell = source.layout.cell(master)
        if source_cell is None:
            failures.append(f"{path} has no cell {master}")
            continue
        wanted, wanted_counts = source.of(source_cell.cell_index())
        for index in standing[master]:
            name = layout.cell(index).name
            digests, shape_counts = contents.of(index)
            layers = sorted((layer for layer in set(wanted) | set(digests) if wanted.get(layer) != digests.get(layer)),
                            key=layer_order)
            if not layers:
                print(f"check_gds_cells: {name} has the shapes of {master} in {os.path.basename(path)} "
                      f"on its {len(wanted) - 1} layers")
                continue
            details = ", ".join(layer if layer == "subcells"
                                else f"{layer} ({shape_counts[layer]} shapes, the layout {wanted_counts[layer]})"
                                for layer in layers)
            failures.append(f"{name} differs from its layout in {os.path.basename(path)} on {details}")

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
    print(f"PASS every macro under {args.top} in {args.gds} has the shapes of its source layout: "
          + ", ".join(f"{master} x{number}" for master, number in sorted(expected.items())))


if __name__ == "__main__":
    main()
