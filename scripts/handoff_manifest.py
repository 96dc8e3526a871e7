#!/usr/bin/env python3
"""List every hand-off file with its level, corner or mode, purpose and checksum."""

import argparse
import hashlib
import os
import re
import sys

# Patterns of the file name after its level folder: corner or mode, purpose
KINDS = [
    (r"{level}\.gds", "-", "layout with its SRAMs, and at the top its partitions, merged in"),
    (r"{level}\.lef", "-", "abstract with pins, obstructions and supply pins"),
    (r"{level}_(slow|typ|fast)\.lib", r"\1", "timing view of the routed layout"),
    (r"{level}\.v", "-", "routed netlist, scan chains stitched, SRAMs and partitions as macros"),
    (r"{level}\.spef", "slow, typ, fast",
     "extracted parasitics; the kit's extraction rules hold one corner, so one file serves all"),
    (r"{level}_(func|shift)\.sdc", r"\1", "constraints of the {grade} grade, at which the release is timed"),
    (r"{level}_115_(func|shift)\.sdc", r"\1",
     "constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead"),
    (r"{level}_budgets\.csv", "func, shift", "port budgets from the mean clock arrival, {grade} grade"),
    (r"{level}_115_budgets\.csv", "func, shift", "port budgets from the mean clock arrival, 115.2 MHz grade"),
    (r"{level}_clock_latency\.csv", "slow, typ, fast", "clock latency at the clock pin, as the timing views give it"),
    (r"{level}_sink_latency\.csv", "slow, fast",
     "earliest and latest clock latency from the clock pin to the registers and SRAMs, by clock slew"),
    (r"{level}_clock_report\.(txt|csv)", "slow, fast",
     "flat clock insertion and skew, per partition clock pin and SRAM clock pin"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--grade", default="128 MHz", help="grade at which the release is timed")
    args = parser.parse_args()

    rows = []
    unknown = []
    for folder, _, names in sorted(os.walk(args.dir)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.dir)
            if os.path.abspath(path) == os.path.abspath(args.output):
                continue
            if relative == "SHA256SUMS":
                rows.append((relative, "both", "-", "SHA-256 of every other file but this list", sha256(path)))
                continue
            level = relative.split(os.sep)[0]
            for pattern, corner, purpose in KINDS:
                match = re.fullmatch(pattern.format(level=re.escape(level)), name)
                if os.sep in relative and match:
                    rows.append((relative, level, match.expand(corner), purpose.format(grade=args.grade),
                                 sha256(path)))
                    break
            else:
                unknown.append(relative)
    for relative in unknown:
        print(f"handoff_manifest: no purpose is known for {relative}")
    if unknown:
        sys.exit(1)

    with open(args.output, "w") as handle:
        handle.write("file,level,corner_or_mode,purpose,sha256\n")
        for row in rows:
            handle.write(",".join(f'"{field}"' if "," in field else field for field in row) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {args.output}")


if __name__ == "__main__":
    main()
