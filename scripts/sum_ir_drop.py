#!/usr/bin/env python3
"""Static IR drop of the partition and the top, added up against the chip's limit."""

import argparse
import json
import sys

# Static IR drop per rail, from the Requirements, Physical requirements
# Each report gives only its worst rail, so the worst rails of both levels are added.
LIMIT_PCT = 3.0


def level_drop(path):
    with open(path) as handle:
        report = json.load(handle)
    name = report.get("name", "?")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path} ({name}): the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} ({name}): no ir check in the report")
    figure = check.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} ({name}): no ir_drop_pct figure (ir check status {check.get('status')})")
    print(f"sum_ir_drop: {name}: {figure:.3f}% static drop, ir check {check.get('status')}, from {path}")
    return name, float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="sign-off report.json of each level")
    args = parser.parse_args()

    if len(args.reports) < 2:
        print("FAIL sum_ir_drop: a report of each level is needed")
        return 1
    drops = []
    for path in args.reports:
        try:
            drops.append(level_drop(path))
        except (OSError, ValueError, AttributeError) as error:
            print(f"FAIL sum_ir_drop: {error}")
            return 1

    total = sum(figure for _, figure in drops)
    terms = " + ".join(f"{figure:.3f}" for _, figure in drops)
    ok = total <= LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'} ir drop: {terms} = {total:.3f}%, limit {LIMIT_PCT:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
