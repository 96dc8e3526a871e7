#!/usr/bin/env python3
"""Chain lengths and clocks of a level, from the layout flow's stitch record, as simulator plusargs."""

import argparse
import re
import sys

# Chains at each level's scan ports
CHAINS = {"beam_port": 4, "cell_switch": 20}
PARTITION_CHAINS = 4

STITCH_LINE = re.compile(r"^Chain (\d+) on (\S+): (\d+) flops, ")
RESTITCH_LINE = re.compile(r"^Scan chains: undoing the earlier stitch ")


def read_stitch_log(path):
    lengths = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            # A second stitch of the stage replaces the chains of the first
            if RESTITCH_LINE.match(line):
                if not lengths:
                    raise ValueError(f"{path}: a stitch is undone before any chain was stitched")
                print(f"scan_lengths: {path}: the chains above are stitched again")
                lengths = {}
                clocks = {}
                continue
            found = STITCH_LINE.match(line)
            if not found:
                continue
            index = int(found.group(1))
            if index in lengths:
                raise ValueError(f"{path}: chain {index} is stitched twice")
            lengths[index] = int(found.group(3))
            clocks[index] = found.group(2)
            print(f"scan_lengths: {path}: chain {index} on {clocks[index]}, {lengths[index]} flops")
    if not lengths:
        raise ValueError(f"{path}: no chain was stitched")
    return lengths, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--log", required=True, help="global placement log of the level")
    parser.add_argument("--partition-log", help="global placement log of beam_port, for the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        lengths, clocks = read_stitch_log(args.log)

        # Take ports 0 to 15 of the top from the partitions' chains
        if args.level == "cell_switch":
            if not args.partition_log:
                raise ValueError("the top needs --partition-log")
            partition, partition_clocks = read_stitch_log(args.partition_log)
            if sorted(partition) != list(range(PARTITION_CHAINS)):
                raise ValueError(f"partition chains {sorted(partition)}, expected 0 to {PARTITION_CHAINS - 1}")
            for port in range(4 * PARTITION_CHAINS):
                if port in lengths:
                    raise ValueError(f"the top stitched its own chain on partition port {port}")
                lengths[port] = partition[port % PARTITION_CHAINS]
                clocks[port] = partition_clocks[port % PARTITION_CHAINS]
    except (OSError, ValueError) as error:
        print(f"scan_lengths: FAIL {error}")
        return 1

    expected = list(range(CHAINS[args.level]))
    if sorted(lengths) != expected:
        print(f"scan_lengths: FAIL chains {sorted(lengths)}, expected 0 to {expected[-1]}")
        return 1
    with open(args.output, "w") as handle:
        for index in expected:
            handle.write(f"+chain_length_{index}={lengths[index]}\n")
            handle.write(f"+chain_clock_{index}={clocks[index]}\n")
    print(f"scan_lengths: {len(expected)} chains, {sum(lengths.values())} flops, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
