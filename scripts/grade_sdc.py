#!/usr/bin/env python3
"""Write a level's SDC for another speed grade."""

import argparse
import re
import sys

# The committed SDC sets the switch clock's period only where it is not set yet
GUARD = re.compile(r"^if \{!\[info exists switch_period\]\} \{\n\s*set switch_period [0-9.]+\n\}$", re.M)
SETTING = re.compile(r"\bset switch_period\b")
USE = re.compile(r"\$switch_period\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="committed SDC of the level and mode")
    parser.add_argument("--period", required=True, type=float, help="switch clock period of the grade in ns")
    parser.add_argument("--grade", required=True, help="name of the grade, such as '115.2 MHz'")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="another variable that the SDC sets only where it is not set yet")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        text = handle.read()
    print(f"grade_sdc: reading {args.sdc}")

    # Refuse an SDC whose budgets would not follow the period set ahead of it
    failures = []
    if len(GUARD.findall(text)) != 1:
        failures.append("no single 'if {![info exists switch_period]}' block that sets switch_period")
    if len(SETTING.findall(text)) != 1:
        failures.append(f"switch_period is set {len(SETTING.findall(text))} times, where once is expected")
    if not USE.search(text):
        failures.append("nothing reads $switch_period")
    settings = []
    for setting in args.set:
        name, _, value = setting.partition("=")
        guard = re.compile(r"^if \{!\[info exists " + re.escape(name) + r"\]\} \{$", re.M)
        if not value or len(guard.findall(text)) != 1:
            failures.append(f"no single 'if {{![info exists {name}]}}' block, so {setting} can't be set")
        if not re.search(r"\$" + re.escape(name) + r"\b", text):
            failures.append(f"nothing reads ${name}")
        settings.append(f"set {name} {value}\n")
    for failure in failures:
        print(f"grade_sdc: FAIL {args.sdc}: {failure}")
    if failures:
        sys.exit(1)

    # Write the title, the grade's period and then the committed text unchanged
    lines = text.splitlines(keepends=True)
    title = lines[0].rstrip("\n") if lines and lines[0].startswith("#") else f"# {args.sdc}"
    header = [
        f"{title}, {args.grade} grade\n",
        f"# Written by scripts/grade_sdc.py from {args.sdc}, whose text follows unchanged.\n",
        f"set switch_period {args.period:g}\n",
        *settings,
        "\n",
    ]
    with open(args.output, "w") as handle:
        handle.writelines(header + lines)
    print(f"grade_sdc: {args.output} at {args.period:g} ns, the {args.grade} grade")


if __name__ == "__main__":
    main()
