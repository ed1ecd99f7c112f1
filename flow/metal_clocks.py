#!/usr/bin/env python3
"""Put the base layers' wires of the held clock nets back into the routed DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")


def entries(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"metal_clocks: no net starts at line {index + 1}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index)
        index += 1
    return found


def head(lines):
    text = "".join(lines)
    cut = text.find("+ ROUTED")
    return (text[:cut] if cut >= 0 else text.rstrip().rstrip(";")).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("clocks", help="held clock nets, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.clocks) as handle:
        clocks = [line.strip() for line in handle if line.strip()]
    base = open(args.base).readlines()
    routed = open(args.routed).readlines()
    base_nets = entries(base)
    routed_nets = entries(routed)

    replacements = {}
    for name in clocks:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"metal_clocks: clock net {name} is missing from a DEF")
        first, last = base_nets[name]
        kept = base[first:last + 1]
        routed_first, routed_last = routed_nets[name]
        if head(kept) != head(routed[routed_first:routed_last + 1]):
            sys.exit(f"metal_clocks: clock net {name} has other pins after the change")
        replacements[routed_first] = (routed_last, kept)

    output = []
    index = 0
    while index < len(routed):
        if index in replacements:
            last, kept = replacements[index]
            output.extend(kept)
            index = last + 1
        else:
            output.append(routed[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"metal_clocks: {len(clocks)} clock nets take their wires from {args.base}")


if __name__ == "__main__":
    main()
