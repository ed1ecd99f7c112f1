#!/usr/bin/env python3
"""Put the routed wires of the changed nets into the patched DEF."""

import argparse
import os
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")
VIA_POINT = re.compile(r"\)\s+(?!RECT\b|NEW\b|MASK\b|VIRTUAL\b)([A-Za-z]\w*)")


def read(path):
    with open(path, encoding="utf-8", errors="surrogateescape", newline="") as handle:
        return handle.readlines()


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        sys.exit(f"metal_splice: no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines):
    """First and last line of each net in the NETS section, by name."""
    start, end = section(lines, "NETS")
    entries = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"metal_splice: no net starts at line {index + 1}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def via_names(lines):
    start, end = section(lines, "VIAS")
    return {line.split()[1] for line in lines[start + 1:end] if line.lstrip().startswith("- ")}


def lef_vias(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*VIA\s+(\S+)", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the edits made and the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("output", help="spliced DEF")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    patched = read(args.patched)
    routed = read(args.routed)
    patched_nets = net_entries(patched)
    routed_nets = net_entries(routed)

    # Vias of the new wires must be defined in the patched DEF or the technology LEF.
    known = via_names(patched) | lef_vias(os.environ["TECH_LEF"])

    replacements = {}
    wired = 0
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"metal_splice: net {name} is missing from the patched or the routed DEF")
        first, last = patched_nets[name]
        old = patched[first:last + 1]
        routed_first, routed_last = routed_nets[name]
        new = routed[routed_first:routed_last + 1]
        if new == old:
            replacements[first] = (last, new)
            continue
        wiring = next((i for i, line in enumerate(new) if line.lstrip().startswith("+ ROUTED")), None)
        if wiring is None:
            sys.exit(f"metal_splice: {name} differs between the DEFs but has no wires")

        # Pins and properties must be as they were in the patched DEF, where
        # a net that was free to move keeps its old wires after them.
        old_wiring = next((i for i, line in enumerate(old) if line.lstrip().startswith("+ ROUTED")), None)
        head = "".join(old if old_wiring is None else old[:old_wiring]).rstrip()
        if old_wiring is None:
            if not head.endswith(";"):
                sys.exit(f"metal_splice: {name} does not end in the patched DEF")
            head = head[:-1].rstrip()
        if head != "".join(new[:wiring]).rstrip():
            sys.exit(f"metal_splice: {name} has other pins or properties in the routed DEF")
        unknown = {via for line in new[wiring:] for via in VIA_POINT.findall(line)} - known
        if unknown:
            sys.exit(f"metal_splice: {name} uses vias that the patched DEF lacks: {', '.join(sorted(unknown))}")
        replacements[first] = (last, new)
        wired += 1

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new = replacements[index]
            output.extend(new)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w", encoding="utf-8", errors="surrogateescape", newline="") as handle:
        handle.writelines(output)
    print(f"metal_splice: {wired} of {len(changed)} changed nets take routed wires, "
          f"{len(output) - len(patched)} lines added, in {args.output}")


if __name__ == "__main__":
    main()
