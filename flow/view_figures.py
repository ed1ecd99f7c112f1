#!/usr/bin/env python3
"""Port timing and insertion delays of a hand-off Liberty view, for the
integration notes.

Each figure is the first point of its table (the sharpest input edge and the
smallest load). Clock insertion is the clock tree path arc of clk and pclk.
The link_frame output time is the later of the rise and fall arcs of each
arc (the view has two a bit), given as the earliest and the latest. The dig_data setup and hold
are the worst bit's, the larger of its rise and fall constraints. The reader
fails when a view lacks any of these arcs.

usage: flow/view_figures.py VIEW.lib [VIEW.lib ...]
"""
import re
import sys


def pin_blocks(text):
    for match in re.finditer(r'pin\("?([\w\[\]]+)"?\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"view figures: pin {match.group(1)} is not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index]


def arcs(block):
    for match in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', block, re.S):
        body = match.group(1)
        kind = re.search(r'timing_type : (\w+)', body)
        values = {}
        for table in re.finditer(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{\s*values\("([^"]*)"', body):
            values[table.group(1)] = float(table.group(2).split(",")[0])
        yield (kind.group(1) if kind else "combinational"), values


def figures(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, block in pin_blocks(text):
        for kind, values in arcs(block):
            found.setdefault((re.sub(r"\[\d+\]$", "", name), kind), []).append(values)
            found.setdefault(("bits", re.sub(r"\[\d+\]$", "", name), kind), set()).add(name)

    def need(pin, kind):
        values = found.get((pin, kind))
        if not values:
            sys.exit(f"view figures: {path} has no {kind} arc on {pin}")
        return values

    result = []
    for clock in ("clk", "pclk"):
        early = min(v["cell_rise"] for v in need(clock, "min_clock_tree_path"))
        late = max(v["cell_rise"] for v in need(clock, "max_clock_tree_path"))
        result.append(f"{clock} {early:.2f} to {late:.2f}")
    out = [max(v["cell_rise"], v["cell_fall"]) for v in need("link_frame", "rising_edge")]
    bits = len(found[("bits", "link_frame", "rising_edge")])
    if bits != 64:
        sys.exit(f"view figures: {path} has clock-to-output arcs on {bits} link_frame bits, not 64")
    result.append(f"link_frame out {min(out):.2f} to {max(out):.2f}")
    for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold")):
        worst = max(max(v["rise_constraint"], v["fall_constraint"]) for v in need("dig_data", kind))
        result.append(f"dig_data {label} {worst:.2f}")
    return result


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        print(f"{path}: " + ", ".join(figures(path)))


if __name__ == "__main__":
    main()
