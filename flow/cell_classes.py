#!/usr/bin/env python3
"""Placed cells of a DEF by class, for the run records."""
import re
import sys
from collections import Counter

# first match wins; name patterns before masters
CLASSES = [
    ("fill", None, r"__(fill|decap)_"),
    ("taps", None, r"__tapvpwrvgnd_"),
    ("diodes", None, r"__diode_"),
    ("antenna load buffers", r"^(antload|antbuf)", None),
    ("spares", r"^spare_", None),
    ("clock tree", r"^(clkbuf_|clk_trunk_|clk_tap|clkload)|_delay$", None),
    ("port buffers", r"^(input|output|port_|scan_out_buffer_)", None),
    ("SRAM data pin buffers", r"_din0_\d+__buffer", None),
    ("hold buffers", r"^hold", None),
    ("setup and slew repeaters", r"^(rebuffer|load_slew|max_cap|max_length|split|wire)", None),
    ("logic remapped by timing repair", r"^remap", None),
    ("flip-flops and latches", None, r"__(s?e?df|dl[xr]|dlclkp|sdlclkp)"),
    ("tie cells", None, r"__conb_"),
    ("logic", r".", None),
]


def classify(name, master):
    for label, name_pattern, master_pattern in CLASSES:
        if name_pattern and re.search(name_pattern, name):
            return label
        if master_pattern and re.search(master_pattern, master):
            return label
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flow/cell_classes.py LAYOUT.def")
    counts = Counter()
    inside = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            counts[classify(fields[1].replace("\\", ""), fields[2])] += 1
    if not counts:
        sys.exit(f"cell classes: no components in {sys.argv[1]}")
    placed = 0
    for label, _, _ in CLASSES:
        if label in ("fill",):
            continue
        print(f"{label:36s} {counts[label]:8d}")
        if label != "taps":
            placed += counts[label]
    print(f"{'placed cells without taps and fill':36s} {placed:8d}")
    print(f"{'fill and decap':36s} {counts['fill']:8d}")


if __name__ == "__main__":
    main()
