#!/usr/bin/env python3
"""Tabulate the clock latency that a partition's Liberty views give at its clock pin."""

import argparse
import re
import sys


# Return the text of the group that starts at a header, braces balanced
def group_text(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    sys.exit("view_latency: unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+", help="CORNER=FILE")
    args = parser.parse_args()

    rows = []
    for item in args.views:
        corner, path = item.split("=", 1)
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf'^\s*pin\("{re.escape(args.pin)}"\)\s*{{', text, re.M)
        if not match:
            sys.exit(f"view_latency: no pin {args.pin} in {path}")
        pin = group_text(text, match.start())

        # Read the clock tree path tables of the pin
        tables = {}
        for timing in re.finditer(r"timing\(\)\s*{", pin):
            body = group_text(pin, timing.start())
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            side = kind.group(1).split("_")[0]
            for edge in ("rise", "fall"):
                table = re.search(rf"cell_{edge}\((\w+)\)\s*{{\s*values\(([^)]*)\)", body)
                if not table:
                    sys.exit(f"view_latency: no cell_{edge} in the {kind.group(1)} arc of {path}")
                template = re.search(rf"lu_table_template\({table.group(1)}\)\s*{{[^}}]*index_1\(([^)]*)\)", text)
                if not template:
                    sys.exit(f"view_latency: no template {table.group(1)} in {path}")
                tables[(side, edge)] = list(zip(numbers(template.group(1)), numbers(table.group(2))))
        if len(tables) != 4:
            sys.exit(f"view_latency: {path} gives {len(tables)} of the 4 clock tree path tables of {args.pin}")

        for edge in ("rise", "fall"):
            for (slew, early), (_, late) in zip(tables[("min", edge)], tables[("max", edge)]):
                rows.append((corner, edge, slew, early, late))
        print(f"view_latency: {corner} view, latency at zero clock slew "
              f"{tables[('min', 'rise')][0][1]:.3f} to {tables[('max', 'rise')][0][1]:.3f} ns (rise)")

    with open(args.output, "w") as handle:
        handle.write("corner,edge,clock_slew_ns,min_latency_ns,max_latency_ns\n")
        for corner, edge, slew, early, late in rows:
            handle.write(f"{corner},{edge},{slew:g},{early:g},{late:g}\n")
    print(f"view_latency: wrote {args.output}")


if __name__ == "__main__":
    main()
