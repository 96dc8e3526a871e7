#!/usr/bin/env python3
"""Copy a SPEF with extra ground capacitance on the net that one pin drives."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", required=True, help="driving instance, unescaped")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add-pf", type=float, required=True)
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.read().split("\n")

    # Take capacitance in picofarads alone
    if "*C_UNIT 1 PF" not in lines:
        sys.exit(f"load_spef_net: {args.spef} does not give capacitance in 1 PF units")

    # Find the instance's index in the name map
    index = None
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match and match.group(2).replace("\\", "") == args.instance:
            index = match.group(1)
            break
        if line.startswith("*D_NET"):
            break
    if index is None:
        sys.exit(f"load_spef_net: {args.instance} is not in the name map of {args.spef}")
    node = f"*{index}:{args.pin}"
    print(f"load_spef_net: {args.instance} is *{index}, loading the net driven by {node}")

    # Find the net that the pin drives and load its driver node
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif start is not None and line.split()[:3] == ["*I", node, "O"]:
            break
    else:
        sys.exit(f"load_spef_net: no net is driven by {node}")
    fields = lines[start].split()
    lines[start] = f"{fields[0]} {fields[1]} {float(fields[2]) + args.add_pf:g}"
    for number in range(start, len(lines)):
        fields = lines[number].split()
        if len(fields) == 3 and fields[1] == node:
            lines[number] = f"{fields[0]} {node} {float(fields[2]) + args.add_pf:g}"
            break
        if lines[number] == "*END":
            sys.exit(f"load_spef_net: the net driven by {node} has no ground capacitance at the pin")
    print(f"load_spef_net: net {lines[start].split()[1]} now has {lines[start].split()[2]} in total")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"load_spef_net: wrote {args.output}")


if __name__ == "__main__":
    main()
