#!/usr/bin/env python3
"""Compare rebuilt GDS files with the SHA-256 that a release's hand-off manifest records."""

import argparse
import csv
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", required=True, help="MANIFEST.csv of the release's hand-off")
    parser.add_argument("--gds", action="append", required=True, help="LEVEL=FILE, the rebuilt GDS of a level")
    args = parser.parse_args()

    # Read the recorded checksums, past the manifest's comment lines
    with open(args.manifest) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    recorded = {row["file"]: row["sha256"] for row in rows}

    failed = 0
    for item in args.gds:
        level, path = item.split("=", 1)
        key = f"{level}/{level}.gds"
        if key not in recorded:
            print(f"FAIL {key} is not in {args.manifest}")
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() == recorded[key]:
            print(f"PASS {level}: {path} has the recorded SHA-256 {recorded[key]}")
        else:
            print(f"FAIL {level}: {path} has SHA-256 {digest.hexdigest()}, the record has {recorded[key]}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
