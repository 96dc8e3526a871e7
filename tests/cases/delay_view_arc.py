#!/usr/bin/env python3
"""Copy a Liberty view with the arcs of one pin made slower."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add-ns", type=float, required=True)
    args = parser.parse_args()

    with open(args.lib) as handle:
        lines = handle.read().split("\n")

    # Find the pin group and add the delay to its delay and constraint tables
    header = f'pin("{args.pin}")'
    start = next((number for number, line in enumerate(lines) if line.strip().startswith(header)), None)
    if start is None:
        sys.exit(f"delay_view_arc: no {header} in {args.lib}")
    depth = 0
    in_delay = False
    changed = 0
    for number in range(start, len(lines)):
        line = lines[number]
        if re.match(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line):
            in_delay = True
        if in_delay and "values(" in line or (in_delay and line.lstrip().startswith('"')):
            lines[number] = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                   lambda match: f"{float(match.group(0)) + args.add_ns:.5f}", line)
            changed += 1
        if in_delay and ");" in line:
            in_delay = False
        depth += line.count("{") - line.count("}")
        if depth == 0 and number > start:
            break
    if changed == 0:
        sys.exit(f"delay_view_arc: {header} has no delay tables")
    print(f"delay_view_arc: {changed} table rows of {args.pin} are {args.add_ns} ns slower")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"delay_view_arc: wrote {args.output}")


if __name__ == "__main__":
    main()
