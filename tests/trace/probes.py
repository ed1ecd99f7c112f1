#!/usr/bin/env python3
"""Write the admission and SRAM probes of a flat netlist, from its instance names."""

import re
import sys

# register, width (0 for a single bit)
REGISTERS = [("occupancy", 13), ("level", 2), ("admitted_count", 5), ("drop", 0)]
SIGNALS = {"occupancy": "dut_occupancy", "level": "dut_level",
           "admitted_count": "dut_admitted_count", "drop": "dut_drop"}

# A flop instance named after its register, with its connections. Synthesis
# appends a cell suffix ($_DFF_PP0_), other tools may append _reg.
INSTANCE = re.compile(
    r"(sky130_fd_sc_hd__s?e?df\w*)\s+\\u_admission\.(\w+?)(?:_reg)?(?:\[(\d+)\])?(?:\$\S*)?\s+\((.*?)\);",
    re.S)
MACRO = re.compile(r"sky130_sram_2kbyte_1rw1r_32x512_8\s+\\g_lane\[(\d+)\]\.u_lane\.u_sram\.u_macro\s")
LANES = 8
OUTPUT = re.compile(r"\.(Q|Q_N)\s*\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")


def fail(text):
    print(f"TRACE FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: probes.py NETLIST OUTPUT")
    netlist, output = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()

    wanted = {name for name, width in REGISTERS}
    found = {}
    for match in INSTANCE.finditer(text):
        cell, register, index, connections = match.groups()
        if register not in wanted:
            continue
        key = (register, int(index) if index is not None else None)
        if key in found:
            fail(f"two flops for u_admission.{register}[{index}]")
        pins = dict(OUTPUT.findall(connections))
        if "Q" in pins:
            found[key] = f"bench.dut.{pins['Q']} "
        elif "Q_N" in pins:
            found[key] = f"!bench.dut.{pins['Q_N']} "
        else:
            fail(f"the flop of u_admission.{register}[{index}] drives nothing")

    lines = ["// Admission registers of the netlist, by flop output, and SRAM write ports"]
    for register, width in REGISTERS:
        if width == 0:
            if (register, None) not in found:
                fail(f"no flop for u_admission.{register} in {netlist}")
            bits = [found[(register, None)]]
        else:
            missing = [bit for bit in range(width) if (register, bit) not in found]
            if missing:
                fail(f"no flop for u_admission.{register}[{missing[0]}] in {netlist}")
            bits = [found[(register, bit)] for bit in reversed(range(width))]
        lines.append(f"assign {SIGNALS[register]} = {{{', '.join(bits)}}};")

    # the SRAM model's own input registers, inside each macro instance
    lanes = sorted(int(lane) for lane in MACRO.findall(text))
    if lanes != list(range(LANES)):
        fail(f"SRAM macros of lanes {lanes} in {netlist}, expected lanes 0 to {LANES - 1}")
    for lane in lanes:
        instance = f"bench.dut.\\g_lane[{lane}].u_lane.u_sram.u_macro "
        for signal, register in (("csb", "csb0_reg"), ("web", "web0_reg"), ("addr", "addr0_reg"), ("din", "din0_reg")):
            lines.append(f"assign sram_{signal}[{lane}] = {instance}.{register};")

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"probes: {sum(max(width, 1) for name, width in REGISTERS)} register bits and {len(lanes)} SRAMs found in {netlist}")


if __name__ == "__main__":
    main()
