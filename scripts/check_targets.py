#!/usr/bin/env python3
"""Outline, channel and hold-buffer targets of a placed level."""

import argparse
import fnmatch
import os
import sys
import tkinter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan as floorplan  # noqa: E402

# Targets from the Requirements, Physical requirements (Floorplan, Clock targets)
# "About 1.5:1" is read as a width over height of 1.5 +/- 0.1.
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.1
CHANNEL_LIMIT_UM = 40.0
HOLD_SHARE_LIMIT_PCT = 10.0

# Hold repair cells and row fillers
HOLD_INSTANCES = ["hold[0-9]*"]
DELAY_MASTERS = ["sg13g2_dlygate*"]
PHYSICAL_MASTERS = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp"]

# A gap between partitions that holds only these cells counts as a plain channel.
REPEATER_MASTERS = ["sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*", "sg13g2_tie*"]

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_aspect(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    report("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
           f"{width:.2f} x {height:.2f} um, {ratio:.2f}:1, target {ASPECT_RATIO:g}:1 +/- {ASPECT_TOLERANCE:g}")


def facing_gaps(boxes):
    """Gaps between partitions that face each other with no partition between them."""
    gaps = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            else:
                continue
            between = [name for name in names if name not in (first, second)
                       and floorplan.overlaps(boxes[name], gap)]
            if not between:
                gaps.append((first, second, gap))
    return gaps


def check_channels(design, masters, partitions, macros):
    boxes = {name: floorplan.component_box(design, masters, name) for name in partitions}
    for first in partitions:
        for second in partitions:
            if first < second and floorplan.overlaps(boxes[first], boxes[second]):
                report(f"channel {first} {second}", False, "the partitions overlap")
    gaps = facing_gaps(boxes)
    if len(partitions) > 1 and not gaps:
        report("channels", False, f"no gap found between {len(partitions)} partitions")
        return

    # Sort the top's cells into the gaps
    contents = {index: {"logic": 0, "repeaters": 0, "macros": 0} for index in range(len(gaps))}
    for name, component in design["components"].items():
        if name in partitions or matches(component["master"], PHYSICAL_MASTERS):
            continue
        box = floorplan.component_box(design, masters, name)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        for index, (_, _, gap) in enumerate(gaps):
            if gap[0] <= x <= gap[2] and gap[1] <= y <= gap[3]:
                if component["master"] in macros:
                    contents[index]["macros"] += 1
                elif matches(component["master"], REPEATER_MASTERS):
                    contents[index]["repeaters"] += 1
                else:
                    contents[index]["logic"] += 1

    for index, (first, second, gap) in enumerate(gaps):
        across = gap[2] - gap[0] if boxes[second][0] >= boxes[first][2] else gap[3] - gap[1]
        held = contents[index]
        plain = held["logic"] == 0 and held["macros"] == 0
        kind = "plain channel" if plain else "logic region"
        report(f"channel {first} {second}", across <= CHANNEL_LIMIT_UM or not plain,
               f"{across:.2f} um, {kind} ({held['macros']} macros, {held['logic']} logic cells, "
               f"{held['repeaters']} repeaters), plain channels at most {CHANNEL_LIMIT_UM:g} um")


def check_hold_share(design, masters, macros, partitions):
    total = 0.0
    hold = 0.0
    counts = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master in macros or master in partitions or matches(master, PHYSICAL_MASTERS):
            continue
        if not masters[master]["class"].startswith("CORE"):
            continue
        width, height = masters[master]["size"]
        total += width * height
        if matches(name, HOLD_INSTANCES) or matches(master, DELAY_MASTERS):
            hold += width * height
            counts[master] = counts.get(master, 0) + 1
    if total == 0:
        report("hold buffers", False, "no standard cells found")
        return
    share = 100 * hold / total
    listed = ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none"
    report("hold buffers", share < HOLD_SHARE_LIMIT_PCT,
           f"{hold:.0f} of {total:.0f} um2 of cells, {share:.2f}%, limit {HOLD_SHARE_LIMIT_PCT:g}% ({listed})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(floorplan.TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--partition-lef", action="append", default=[])
    args = parser.parse_args()

    try:
        value, as_list = floorplan.read_settings(args.flow, args.level)
        macros = set(as_list("macro_masters"))
        partition_masters = set(as_list("partition_masters"))
        lef_paths = [value("tech_lef"), value("cell_lef")]
        lef_paths += [os.path.join(value("sram_lef_dir"), f"{master}.lef") for master in sorted(macros)]
        lef_paths += args.partition_lef
        masters = floorplan.read_lef(lef_paths)
        print(f"check_targets: reading {args.def_file}")
        design = floorplan.read_def(args.def_file)
        if design["name"] != args.level:
            raise floorplan.CheckError(f"DEF holds {design['name']}, not {args.level}")
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise floorplan.CheckError(f"no LEF for {component['master']} ({name})")
            if component["location"] is None:
                raise floorplan.CheckError(f"{name} is not placed")
        print(f"check_targets: {len(design['components'])} instances in {design['name']}")

        # Judge the top's outline and channels
        if args.level == "cell_switch":
            die = [number / design["dbu"] for number in design["die"]]
            check_aspect(die)
            partitions = sorted(name for name, component in design["components"].items()
                                if component["master"] in partition_masters)
            if len(partitions) != 4:
                raise floorplan.CheckError(f"{len(partitions)} partitions found, expected 4")
            check_channels(design, masters, partitions, macros)

        # Judge every level's hold buffers
        check_hold_share(design, masters, macros, partition_masters)
    except (floorplan.CheckError, OSError, tkinter.TclError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check_targets: {error}")
        return 1

    if failures:
        print(f"check_targets: {len(failures)} checks failed")
        return 1
    print("check_targets: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
