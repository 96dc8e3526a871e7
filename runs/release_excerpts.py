#!/usr/bin/env python3
"""Excerpts of a release run for its record.

Reads the build folder of a clean clone after ``make [PRODUCT=144] signoff
SIGNOFF_RUN_FLAGS=--release`` and writes, beside the record:

* RECORD_signoff.txt: the run's summary, the status lines of each sign-off log and the
  rule count of each run of the whole DRC deck;
* RECORD_clock_report.txt: the flat and level clock reports;
* RECORD_flat_timing.txt: the flat timing summaries of both corners;
* RECORD_manifest.csv: the hand-off manifest with each file's SHA-256.

Every file it names must exist and every sign-off log must end in a verdict, or it stops
with an error and writes nothing.
"""

import argparse
import json
import os
import re
import sys

STATUS = re.compile(r"^(PASS|FAIL|N/A|SKIP)\s+\S+|^figures: |^SIGNOFF ")


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"release_excerpts: {path} is missing")
    with open(path) as handle:
        return handle.read()


def status_lines(log):
    lines = [line for line in read(log).splitlines() if STATUS.match(line)]
    if not lines or not lines[-1].startswith("SIGNOFF "):
        raise SystemExit(f"release_excerpts: {log} ends without a verdict")
    return lines


def deck_rules(report):
    check = json.loads(read(report))["checks"].get("drc")
    if not check or check.get("status") != "pass":
        raise SystemExit(f"release_excerpts: {report} has no passing drc check")
    for item in check["items"]:
        found = re.match(r"ran (\d+) KLayout rules", item.get("text", ""))
        if item.get("name") == "deck" and found:
            return int(found.group(1))
    raise SystemExit(f"release_excerpts: {report} gives no rule count of the deck")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder of the product, e.g. CLONE/build/144")
    parser.add_argument("--product", required=True, help="suffix of the configurations, e.g. 144")
    parser.add_argument("--record", required=True, help="record name, e.g. r8")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--make", required=True, help="the make command of the run")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()

    build, suffix = args.build.rstrip("/"), args.product
    prefix = f"build/{suffix}" if suffix != "128" else "build"
    levels = [f"beam_port_{suffix}", f"cell_switch_{suffix}"]
    texts = {}

    # Verdicts, the status lines of each sign-off log and the whole deck's rule counts
    origin = (f"on a fresh clone of commit {args.commit} with an empty build folder (record {args.record})")
    parts = [f"Sign-off verdicts and own checks of {args.make}", origin + ".",
             f"Excerpt of {prefix}/signoff/summary.txt, of the two sign-off logs and of the two logs of the",
             "whole DRC deck, written by runs/release_excerpts.py.", "",
             read(f"{build}/signoff/summary.txt").rstrip("\n"), ""]
    rules = []
    for name in levels + [f"{level}_drc_full" for level in levels]:
        parts.append(f"== {name}")
        parts.extend(status_lines(f"{build}/signoff/{name}.log"))
        parts.append("")
        if name.endswith("_drc_full"):
            rules.append(deck_rules(f"{build}/signoff/{name}/report.json"))
    if len(set(rules)) != 1:
        raise SystemExit(f"release_excerpts: the deck's rule counts differ between the levels: {rules}")
    parts.append(f"DRC decks (report.json of each run): the runs of their own with the whole deck ran "
                 f"{rules[0]} KLayout rules at each level, clean.")
    texts["signoff.txt"] = "\n".join(parts) + "\n"

    # Clock reports and flat timing as the own checks wrote them
    timing = f"{build}/checks/timing"
    texts["clock_report.txt"] = "\n".join(
        [f"Clock reports of record {args.record} (clock-report-flat, clock-report-partition and clock-report-top "
         f"in {args.make} on commit {args.commit}), as written to {prefix}/checks/timing/clock_flat.txt, "
         "clock_beam_port.txt and clock_cell_switch.txt, collected by runs/release_excerpts.py", ""]
        + [read(f"{timing}/clock_{name}.txt").rstrip("\n") + "\n" for name in ("flat", "beam_port", "cell_switch")])
    texts["flat_timing.txt"] = "\n".join(
        [f"Flat timing of record {args.record} (flat-timing in {args.make} on commit {args.commit}): the "
         f"summaries of {prefix}/checks/timing/flat_slow.txt and flat_fast.txt, collected by "
         "runs/release_excerpts.py", ""]
        + [read(f"{timing}/flat_{corner}.txt").rstrip("\n") + "\n" for corner in ("slow", "fast")])
    texts["manifest.csv"] = read(f"{build}/handoff/MANIFEST.csv")

    for name, text in texts.items():
        path = os.path.join(args.out, f"{args.record}_{name}")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"release_excerpts: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
