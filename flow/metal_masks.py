#!/usr/bin/env python3
"""Masks that a metal change touches, from the routed DEFs before and after.

Counts the vias of each kind in the signal nets and the wire segments on
each routing layer, and names the layers and cuts whose count differs. A
count is no proof that an unchanged layer is identical; sign-off's frozen
check judges the cells, met5 and via4. Fails when a DEF has no NETS section
or no routing.

usage: flow/metal_masks.py BASE.def CHANGED.def
"""
import re
import sys
from collections import Counter

# the cut of each via kind of the kit's routing vias (bottom layer, cut)
CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}


def count(path):
    vias, wires = Counter(), Counter()
    in_nets = False
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"metal masks: {error}")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            via = re.search(r"\)\s+([A-Za-z]\w*)\s*;?\s*$", line)
            if via:
                vias[via.group(1)] += 1
            wire = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+\([^)]*\)\s+\(", line)
            if wire:
                wires[wire.group(1)] += 1
    if not in_nets or not vias or not wires:
        sys.exit(f"metal masks: no routed NETS section in {path}")
    return vias, wires


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    (base_vias, base_wires), (new_vias, new_wires) = count(sys.argv[1]), count(sys.argv[2])
    changed = set()
    print(f"{'via kind':24s} {'before':>8s} {'after':>8s} {'change':>7s}")
    for kind in sorted(set(base_vias) | set(new_vias)):
        before, after = base_vias[kind], new_vias[kind]
        print(f"{kind:24s} {before:8d} {after:8d} {after - before:+7d}")
        cut = CUTS.get(kind.split("_")[0])
        if cut is None:
            sys.exit(f"metal masks: via kind {kind} has no known cut")
        if before != after:
            changed.add(cut)
    print(f"{'wire segments':24s}")
    for layer in sorted(set(base_wires) | set(new_wires)):
        before, after = base_wires[layer], new_wires[layer]
        print(f"{layer:24s} {before:8d} {after:8d} {after - before:+7d}")
        if before != after:
            changed.add(layer)
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    print("metal masks: counts differ on " + (", ".join(m for m in order if m in changed) or "none"))


if __name__ == "__main__":
    main()
