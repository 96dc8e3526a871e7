"""Fold the renamed copies of a merged GDS."""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

SUFFIX = re.compile(r"\$(\d+)$")


def base_name(name):
    return SUFFIX.sub("", name)


def suffix_number(name):
    match = SUFFIX.search(name)
    return int(match.group(1)) if match else 0


def layer_name(info):
    return f"{info.layer}/{info.datatype}"


def sort_layers(names):
    return sorted(names, key=lambda name: tuple(int(part) for part in name.split("/")) if "/" in name else (1 << 30,))


def hashed(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


# Place an instance by its master's base name, so that a renamed subcell still compares
def placement(layout, instance):
    text = f"{base_name(layout.cell(instance.cell_index).name)} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" [{instance.a} {instance.b} {instance.na} {instance.nb}]"
    if instance.prop_id:
        text += f" {sorted(instance.properties().items())}"
    return text


class Digests:
    """Content digests of a layout's cells, one per layer and one for the subcells."""

    def __init__(self, layout):
        self.layout = layout
        self.layers = [(index, layer_name(layout.get_info(index))) for index in layout.layer_indexes()]
        self.memo = {}

    def layers_of(self, cell_index):
        if cell_index in self.memo:
            return self.memo[cell_index]
        cell = self.layout.cell(cell_index)
        items = defaultdict(list)
        items["cells"] = []
        for index, name in self.layers:
            for shape in cell.shapes(index).each():
                items[name].append(shape.to_s())
        for instance in cell.each_inst():
            place = placement(self.layout, instance)
            for name, value in self.layers_of(instance.cell_index).items():
                items[name].append(f"{place} {value}")
        digests = {name: hashed(lines) for name, lines in items.items()}
        self.memo[cell_index] = digests
        return digests

    def whole(self, cell_index):
        return hashed(f"{name} {value}" for name, value in self.layers_of(cell_index).items())


def differing_layers(first, second):
    return sort_layers(name for name in set(first) | set(second) if first.get(name) != second.get(name))


# Say how one layer of two small cells differs once both are flattened
def flat_difference(layout_a, cell_a, layout_b, cell_b, name):
    if name == "cells":
        return "subcells"
    layer, datatype = (int(part) for part in name.split("/"))

    def flattened(layout, cell):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region(), []
        region = db.Region(cell.begin_shapes_rec(index))
        labels = []
        iterator = cell.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            labels.append((text.string, str(text.trans), str(text)))
            iterator.next()
        return region, sorted(labels)

    region_a, labels_a = flattened(layout_a, cell_a)
    region_b, labels_b = flattened(layout_b, cell_b)
    if not (region_a ^ region_b).is_empty():
        return f"{name} shapes"

    if [label[:2] for label in labels_a] != [label[:2] for label in labels_b]:
        return f"{name} labels"
    if labels_a != labels_b:
        return f"{name} label format"
    return f"{name} subcells"


class Kit:
    """The kit's layouts, by cell name."""

    def __init__(self, paths):
        self.layouts = {}
        self.digests = {}
        self.cells = defaultdict(list)
        for path in paths:
            layout = db.Layout()
            layout.read(path)
            label = os.path.basename(path)
            self.layouts[label] = layout
            self.digests[label] = Digests(layout)
            for cell in layout.each_cell():
                self.cells[cell.name].append(label)
            print(f"fold: read {path}, {layout.cells()} cells")

    def matches(self, name, digest):
        return [label for label in self.cells.get(name, [])
                if self.digests[label].whole(self.layouts[label].cell(name).cell_index()) == digest]

    def describe(self, name, digest):
        if name not in self.cells:
            return "not in the kit"
        return ", ".join(self.matches(name, digest)) or "none"

    # List the names that two kit layouts define with different contents
    def conflicts(self):
        rows = []
        for name, labels in sorted(self.cells.items()):
            if len(labels) < 2:
                continue
            first = labels[0]
            layout_a = self.layouts[first]
            cell_a = layout_a.cell(name)
            for other in labels[1:]:
                layout_b = self.layouts[other]
                cell_b = layout_b.cell(name)
                layers = differing_layers(self.digests[first].layers_of(cell_a.cell_index()),
                                          self.digests[other].layers_of(cell_b.cell_index()))
                if layers:
                    kinds = [flat_difference(layout_a, cell_a, layout_b, cell_b, layer) for layer in layers]
                    rows.append((name, f"{first} / {other}", kinds))
        return rows


def fold(layout, kit):
    digests = Digests(layout)
    groups = defaultdict(list)
    for cell in layout.each_cell():
        groups[base_name(cell.name)].append(cell.cell_index())
    tops = sorted(cell.name for cell in layout.top_cells())

    # Class each group's cells by content, the name without a suffix first
    folded = []
    kept = []
    replace = {}
    for name in sorted(groups):
        members = sorted(groups[name], key=lambda index: suffix_number(layout.cell(index).name))
        if len(members) < 2:
            continue
        keeper = {}
        original = members[0]
        for index in members:
            digest = digests.whole(index)
            cell_name = layout.cell(index).name
            source = kit.describe(name, digest)
            if digest in keeper:
                replace[index] = keeper[digest]
                folded.append((cell_name, layout.cell(keeper[digest]).name, source))
                continue
            keeper[digest] = index
            if index != original:
                layers = differing_layers(digests.layers_of(original), digests.layers_of(index))
                kinds = [flat_difference(layout, layout.cell(original), layout, layout.cell(index), layer)
                         for layer in layers]
                kept.append((cell_name, source, layout.cell(original).name,
                             kit.describe(name, digests.whole(original)), kinds))

    # Point every instance of a copy at its keeper, then remove the copies
    #
    # A cell's instances are rebuilt whole, because changing one instance in place can
    # invalidate the handles of the others in the same cell.
    parents = sorted({parent.parent_cell_index() for index in replace
                      for parent in layout.cell(index).each_parent_inst()})
    for parent_index in parents:
        parent = layout.cell(parent_index)
        records = []
        for instance in parent.each_inst():
            array = instance.cell_inst
            array.cell_index = replace.get(array.cell_index, array.cell_index)
            records.append((array, instance.prop_id))
        parent.clear_insts()
        for array, prop_id in records:
            parent.insert(array, prop_id) if prop_id else parent.insert(array)
    layout.delete_cells(list(replace))
    after = sorted(cell.name for cell in layout.top_cells())
    if after != tops:
        sys.exit(f"FAIL the fold changed the top cells from {', '.join(tops)} to {', '.join(after)}")
    print(f"fold: folded {len(folded)} copies, kept {len(kept)} renames")
    return folded, kept


# Flatten one layer of both layouts and XOR it, in a worker that holds both layouts
compared = {}


def load_pair(first, second):
    for label, path in (("first", first), ("second", second)):
        layout = db.Layout()
        layout.read(path)
        compared[label] = layout
    compared["store"] = db.DeepShapeStore()


def compare_layer(name):
    layer, datatype = (int(part) for part in name.split("/"))
    store = compared["store"]
    result = [name]
    regions = []
    markers = []
    for label in ("first", "second"):
        layout = compared[label]
        top = layout.top_cell()
        index = layout.find_layer(layer, datatype)
        if index is None:
            region, texts = db.Region(), db.Texts()
        else:
            region = db.Region(top.begin_shapes_rec(index), store)
            texts = db.Texts(top.begin_shapes_rec(index), store)
        regions.append(region)
        markers.append(texts.polygons(1))
        result += [region.count(), texts.count()]
    shapes = regions[0] ^ regions[1]
    labels = markers[0] ^ markers[1]
    result += [0 if shapes.is_empty() else shapes.count(), 0 if labels.is_empty() else labels.count()]
    return result


def compare_flat(first, second, threads):
    layer_names = set()
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"FAIL {path} has {len(layout.top_cells())} top cells, the comparison needs one")
        layer_names |= {layer_name(layout.get_info(index)) for index in layout.layer_indexes()}
    names = sort_layers(layer_names)
    print(f"fold: comparing {len(names)} flattened layers of {first} and {second} in {threads} processes")
    with multiprocessing.get_context("fork").Pool(threads, initializer=load_pair, initargs=(first, second)) as pool:
        rows = pool.map(compare_layer, names, chunksize=1)
    return rows


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="merged GDS")
    parser.add_argument("--kit", action="append", default=[], help="kit GDS to compare the copies with")
    parser.add_argument("--output", help="folded GDS")
    parser.add_argument("--compare", help="compare the flattened input with this GDS instead of folding")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if bool(args.output) == bool(args.compare):
        parser.error("give either --output or --compare")
    lines = []

    # Fold, and write the result without time stamps
    if args.output:
        if not args.kit:
            parser.error("--output needs the kit's layouts in --kit")
        kit = Kit(args.kit)
        layout = db.Layout()
        layout.read(args.input)
        print(f"fold: read {args.input}, {layout.cells()} cells")
        folded, kept = fold(layout, kit)
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.output, options)
        print(f"fold: wrote {args.output}")
        second = args.output

        lines += [f"Fold of {args.input}", "", f"input   sha256 {sha256(args.input)}",
                  f"output  sha256 {sha256(args.output)}", "kit     " + ", ".join(kit.layouts), ""]
        lines += [f"Copies folded: {len(folded)}", ""]
        lines += table(["copy", "folded into", "kit layout"], [list(row) for row in folded]) if folded else ["none"]
        lines += ["", f"Renames kept: {len(kept)}", ""]
        rows = [[copy, source, original, original_source, " ".join(kinds)]
                for copy, source, original, original_source, kinds in kept]
        lines += table(["rename", "kit layout", "differs from", "kit layout", "layers that differ"], rows) if rows else ["none"]
        conflicts = kit.conflicts()
        lines += ["", f"Cells that the kit defines twice: {len(conflicts)}", ""]
        rows = [[name, labels, " ".join(kinds)] for name, labels, kinds in conflicts]
        lines += table(["cell", "kit layouts", "layers that differ"], rows) if rows else ["none"]
        lines += ["", "A layer differs in its shapes, in its labels' text or place, only in its labels' "
                  "alignment or size (label format), or only in how it is split into subcells.", ""]
    else:
        second = args.compare
        lines += [f"Comparison of {args.input} with {args.compare}", "",
                  f"input   sha256 {sha256(args.input)}", f"other   sha256 {sha256(args.compare)}", ""]

    # Compare the flattened layouts layer by layer
    rows = compare_flat(args.input, second, args.threads)
    failures = [row[0] for row in rows if row[5] or row[6] or row[1] != row[3] or row[2] != row[4]]
    lines += ["Flattened comparison", ""]
    lines += table(["layer", "shapes in", "labels in", "shapes out", "labels out", "XOR shapes", "XOR labels"], rows)
    lines += ["", "Labels are compared by their places, each as a 2 nm square, and by their count."]
    if failures:
        verdict = f"FAIL the flattened layout differs on {' '.join(failures)}"
    else:
        verdict = f"PASS the flattened layout is unchanged on all {len(rows)} layers"
    lines += ["", verdict]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"fold: wrote {args.report}")
    print(verdict)

    # Remove a fold that changed the layout, so that no later step reads it
    if failures:
        if args.output:
            os.remove(args.output)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
