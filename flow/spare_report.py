#!/usr/bin/env python3
"""Free spare cells by kind, for each unit within a reach, and for each cluster."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_([a-z0-9]+)_(\d+)_(\S+)$")
TIE_NET = re.compile(r"^spare_[a-z0-9]+_\d+_conb_1_(LO|HI)$")

# unit name and the registers that place it
UNITS = [
    ("slots", r"^g_slot\[\d+\]\.u_slot\."),
    ("crossbar", r"^u_crossbar\."),
    ("admission", r"^u_admission\."),
    ("settings", r"^u_config_regs\."),
    ("bridge", r"^u_apb_bridge\."),
    ("counter", r"^u_crossing_counter\."),
    ("output_register", r"^u_formatter\.link_frame\["),
    ("formatter", r"^u_formatter\.(?!link_frame\[)"),
] + [(f"lane{k}", rf"^g_lane\[{k}\]\.u_lane\.(?!strip_data)") for k in range(8)] \
  + [(f"read_strip{k}", rf"^g_lane\[{k}\]\.u_lane\.strip_data") for k in range(8)]


def kind_of(cell):
    name = cell.replace("sky130_fd_sc_hd__", "")
    return re.sub(r"_\d+$", "", name)


def read_def(path):
    components = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if section is None:
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if not record.startswith("- "):
                continue
            if section == "components":
                fields = record.split()
                name = fields[1].replace("\\", "")
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", record)
                if place:
                    components[name] = (fields[2], int(place.group(1)), int(place.group(2)))
            else:
                name = record.split()[1].replace("\\", "")
                head = record.split(" + ")[0]
                pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                nets[name] = pins
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--needs", required=True, help="kinds and counts each unit needs within reach")
    parser.add_argument("--units", default=1000, type=int, help="DEF units per um")
    options = parser.parse_args()

    components, nets = read_def(options.def_file)
    if not components or not nets:
        print(f"SPARE REPORT FAIL: no components or nets read from {options.def_file}")
        return 1

    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    loads = defaultdict(list)
    for net, pins in nets.items():
        loads[net] = pins

    spares = {}
    for name, (cell, x, y) in components.items():
        match = SPARE.match(name)
        if not match or cell.endswith("conb_1"):
            continue
        pins = pins_of.get(name, {})
        kind = kind_of(cell)
        if kind.startswith("sdf") or kind.startswith("df"):
            # Q also feeds the chain, and may have a hold buffer on the way
            free = all(TIE_NET.match(pins.get(pin, "")) for pin in ("D", "RESET_B"))
        elif "dlclkp" in kind:
            free = bool(TIE_NET.match(pins.get("GATE", "")))
        else:
            inputs = [net for pin, net in pins.items() if pin not in ("X", "Y", "Q")]
            outputs = [net for pin, net in pins.items() if pin in ("X", "Y", "Q")]
            free = all(TIE_NET.match(net) for net in inputs) and all(
                all(inst == name for inst, _ in loads.get(net, [])) for net in outputs)
        spares[name] = (match.group(1), kind, x, y, free)
    if not spares:
        print(f"SPARE REPORT FAIL: no spare cells in {options.def_file}")
        return 1

    needs = {}
    words = options.needs.split()
    for kind, count in zip(words[0::2], words[1::2]):
        needs[kind] = int(count)
    kinds = sorted({kind for _, kind, _, _, _ in spares.values()})
    reach = options.reach * options.units

    # per cluster
    print("cluster  " + " ".join(f"{kind:>11}" for kind in kinds) + "   (free/all)")
    clusters = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    for cluster, kind, _, _, free in spares.values():
        clusters[cluster][kind][1] += 1
        clusters[cluster][kind][0] += int(free)
    for cluster in sorted(clusters):
        cells = " ".join(f"{'%d/%d' % tuple(clusters[cluster][kind]) if clusters[cluster][kind][1] else '-':>11}" for kind in kinds)
        print(f"{cluster:<8} {cells}")

    # per unit, within reach of any of its registers
    failures = 0
    print(f"\nunit free spares within {options.reach:.0f} um of its registers")
    print("unit             registers  " + " ".join(f"{kind:>11}" for kind in kinds))
    free_spares = [(kind, x, y) for _, kind, x, y, free in spares.values() if free]
    for unit, pattern in UNITS:
        regex = re.compile(pattern)
        anchors = [(x, y) for name, (cell, x, y) in components.items()
                   if regex.search(name) and re.search(r"__s?e?df", cell)]
        if not anchors:
            print(f"SPARE REPORT FAIL: no registers of unit {unit}")
            failures += 1
            continue
        counts = defaultdict(int)
        for kind, x, y in free_spares:
            if any(abs(x - ax) + abs(y - ay) <= reach for ax, ay in anchors):
                counts[kind] += 1
        print(f"{unit:<16} {len(anchors):>9}  " + " ".join(f"{counts[kind]:>11}" for kind in kinds))
        short = [f"{kind} {counts[kind]} of {count}" for kind, count in needs.items() if counts[kind] < count]
        if short:
            print(f"SPARE REPORT FAIL: {unit} has too few free spares within reach: {', '.join(short)}")
            failures += 1

    free_count = sum(1 for *_, free in spares.values() if free)
    print(f"\nspares: {len(spares)} cells besides ties, {free_count} free")
    if failures:
        print(f"SPARE REPORT FAIL: {failures} units short")
        return 1
    print("spare report passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
