#!/usr/bin/env python3
"""Sink latency table with one column moved later."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--column", required=True)
    parser.add_argument("--add-ns", type=float, required=True)
    args = parser.parse_args()

    with open(args.table, newline="") as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
        columns = reader.fieldnames
    if args.column not in (columns or []) or not rows:
        sys.exit(f"delay_sink_latency: {args.table} has no rows or no column {args.column}")

    # Move every row's value by the same amount
    for row in rows:
        row[args.column] = f"{float(row[args.column]) + args.add_ns:.4f}"
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"delay_sink_latency: {args.column} {args.add_ns:+g} ns in {len(rows)} rows of {args.output}")


if __name__ == "__main__":
    main()
