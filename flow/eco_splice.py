"""Splice the routed wires of the changed nets into the edited DEF."""

import argparse
import re
import sys


# Split a DEF's NETS section into its entries, by net name, keeping their text
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_splice: no NETS section in {path}")
    entries = {}
    order = []
    current = []
    for line in match.group(1).splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            entries[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        sys.exit(f"eco_splice: the NETS section of {path} ends inside an entry")
    return text, match, entries, order


# The pins of an entry, from its first lines up to the first option
def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edited layout")
    parser.add_argument("--routed", required=True, help="DEF with the changed nets routed")
    parser.add_argument("--changed", required=True, help="file with one changed net a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    text, match, edited, order = read_nets(args.edited)
    _, _, routed, _ = read_nets(args.routed)
    print(f"eco_splice: {len(edited)} nets in {args.edited}, {len(changed)} of them changed")

    # Take each changed net's entry from the routed DEF
    for name in changed:
        if name not in edited or name not in routed:
            sys.exit(f"eco_splice: net {name} is missing from one of the DEFs")
        if pins(edited[name]) != pins(routed[name]):
            sys.exit(f"eco_splice: net {name} has other pins in {args.routed}")
        if "+ ROUTED" not in routed[name] and len(pins(routed[name])) > 1:
            sys.exit(f"eco_splice: net {name} is not routed in {args.routed}")
        edited[name] = routed[name]
        print(f"eco_splice: took the wires of {name}")

    # Check that the other nets are the same in both files, wires aside
    for name in order:
        if name not in changed and pins(edited[name]) != pins(routed[name]):
            sys.exit(f"eco_splice: net {name} differs between the DEFs")

    body = "".join(edited[name] for name in order)
    output = text[: match.start(1)] + body + text[match.end(1):]
    with open(args.output, "w") as handle:
        handle.write(output)
    print(f"eco_splice: wrote {args.output}")


if __name__ == "__main__":
    main()
