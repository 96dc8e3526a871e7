#!/usr/bin/env python3
"""Compare a partition's port timing from its view with that from its layout."""

import argparse
import csv
import sys


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"compare_ports: {path} has no rows")
    table = {}
    for row in rows:
        key = (row["port"], row["delay"], row["transition"])
        if key in table:
            sys.exit(f"compare_ports: {path} has {key} twice")
        table[key] = row["slack_ns"]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    layout = read_table(args.layout)
    view = read_table(args.view)

    # Judge every port, check and transition of either table
    misses = []
    largest = (0.0, None)
    for key in sorted(set(layout) | set(view)):
        own = layout.get(key, "missing")
        modelled = view.get(key, "missing")
        if "none" in (own, modelled) or "missing" in (own, modelled):
            if own != modelled:
                misses.append((key, own, modelled, "path on one side only"))
            continue
        difference = float(modelled) - float(own)
        if abs(difference) > largest[0]:
            largest = (abs(difference), key)
        if abs(difference) > args.tolerance:
            misses.append((key, own, modelled, f"{difference:+.4f} ns"))

    # Report
    timed = sum(1 for key in layout if layout[key] != "none")
    for key, own, modelled, what in misses:
        port, delay, transition = key
        check = "setup" if delay == "max" else "hold"
        print(f"FAIL {args.name}: {port} {check} {transition}, layout {own}, view {modelled} ({what})")
    where = "" if largest[1] is None else " at " + " ".join(largest[1])
    summary = (f"{args.name}: {len(layout)} rows, {timed} timed, {len(misses)} beyond {args.tolerance:.3f} ns, "
               f"largest difference {largest[0]:.4f} ns{where}")
    if misses or timed == 0:
        print(f"FAIL {summary}")
        sys.exit(1)
    print(f"PASS {summary}")


if __name__ == "__main__":
    main()
