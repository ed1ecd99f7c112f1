#!/usr/bin/env python3
"""Nets whose wires a metal-only change moved, against the base layers."""

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")


def nets(path):
    entries = {}
    with open(path) as handle:
        inside = False
        name = None
        lines = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = ENTRY.match(line)
            if match:
                name, lines = match.group(1), []
            lines.append(line)
            if line.rstrip().endswith(";") and name:
                entries[name] = "".join(lines)
                name = None
    return entries


def wires(entry):
    start = entry.find("+ ROUTED")
    return entry[start:] if start >= 0 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layers")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("changed", help="nets that the patch changed, one a line")
    args = parser.parse_args()

    base = nets(args.base)
    final = nets(args.final)
    if not base or not final:
        print("METAL COMPARE FAIL: no nets read")
        return 1
    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}

    moved = sorted(name for name in base if name in final and name not in changed
                   and wires(base[name]) != wires(final[name]))
    missing = sorted(set(base) - set(final))
    clocks = [name for name in moved if "USE CLOCK" in base[name] or "clk" in name]
    print(f"metal compare: {len(changed)} changed nets, {len(moved)} other nets moved by the router, "
          f"{len(base) - len(moved) - len(changed & set(base))} nets as they were")
    for name in moved:
        print(f"moved {name}")
    if missing:
        print(f"METAL COMPARE FAIL: {len(missing)} nets of the base are gone, first {missing[0]}")
        return 1
    if clocks:
        print(f"METAL COMPARE FAIL: {len(clocks)} clock nets moved, first {clocks[0]}")
        return 1
    print("metal compare passed: no clock net moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
