#!/usr/bin/env python3
"""Damaged copy of a sign-off run's power report."""

import argparse
import os
import re
import shutil
import sys

FILES = ["report.json", "power/instances.tsv", "power/mode.sdc", "activity/activity.tcl", "layout/final.v"]


def registers(lines):
    for line in lines[1:]:
        fields = line.split("\t")
        if re.fullmatch(r"sg13g2_s?df\w+", fields[1]):
            yield fields[0], float(fields[5]), line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--damage", required=True, choices=["no-clock", "dropped-row"])
    args = parser.parse_args()

    # Copy the files that the power tables read
    shutil.rmtree(args.output, ignore_errors=True)
    for name in FILES:
        os.makedirs(os.path.dirname(os.path.join(args.output, name)), exist_ok=True)
        shutil.copyfile(os.path.join(args.run, name), os.path.join(args.output, name))
    with open(os.path.join(args.run, "power", "instances.tsv")) as handle:
        rows = handle.readlines()

    # Take out the first register's clock activity
    if args.damage == "no-clock":
        register = next(registers(rows))[0]
        key = re.sub(r"([][$])", r"\\\1", f"{register}.CLK")
        path = os.path.join(args.output, "activity", "activity.tcl")
        with open(path) as handle:
            lines = handle.readlines()
        kept = [line for line in lines if not line.startswith(f'set "::so::activity({key})"')]
        if len(kept) != len(lines) - 1:
            sys.exit(f"damage_power_report: no single activity line of {register}.CLK in {path}")
        with open(path, "w") as handle:
            handle.writelines(kept)
        print(f"damage_power_report: removed the clock activity of {register} in {path}")

    # Take out the row of the register that takes the most power
    else:
        register, power, line = max(registers(rows), key=lambda item: item[1])
        with open(os.path.join(args.output, "power", "instances.tsv"), "w") as handle:
            handle.writelines(row for row in rows if row is not line)
        print(f"damage_power_report: removed the row of {register}, {power * 1e6:.2f} uW")


if __name__ == "__main__":
    main()
