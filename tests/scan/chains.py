#!/usr/bin/env python3
"""Trace the scan chains of a flat sky130hd netlist from scan_in to scan_out."""

import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def fail(text):
    print(f"SCAN FAIL: {text}")
    sys.exit(1)


def cell_kind(cell):
    base = re.sub(r"_\d+$", "", cell[len(CELL_PREFIX):]) if cell.startswith(CELL_PREFIX) else ""
    if re.match(r"s(e)?df", base):
        return "scan_flop"
    if re.match(r"(bufinv|inv|clkinv)", base):
        return "inverter"
    if re.match(r"(buf|bufbuf|clkbuf|dlygate|dlymetal|clkdlybuf)", base):
        return "buffer"
    if re.match(r"s?dlclkp", base):
        return "clock_gate"
    return "other"


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected {token!r}, found {found!r} at token {self.position}")

    def skip_statement(self):
        depth = 0
        while True:
            token = self.next()
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def expression(self):
        """One connection, as a list of bit names (None for a constant or an unknown width)."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ValueError(f"bad concatenation near token {self.position}")
        if token.startswith("\\"):
            return [token]
        if token[0].isdigit():
            return [None]
        if self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                self.next()
                self.next()
                self.expect("]")
                return [None]
            self.expect("]")
            return [f"{token}[{index}]"]
        return [token]

    def declaration(self, direction):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.next()
            if direction in ("input", "output", "inout"):
                self.ports[name] = (direction, width)
            separator = self.next()
            if separator == ";":
                return
            if separator == "=":
                self.skip_statement()
                return

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.next()
        self.expect("module")
        self.next()
        self.skip_statement()
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in KEYWORDS:
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(reversed(left), reversed(right)):
                    if target is not None and source is not None:
                        self.alias[target] = source
            else:
                self.instance(token)

    def instance(self, cell):
        if self.peek() == "#":
            self.next()
            self.next()
            depth = 1
            while depth:
                token = self.next()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            if self.peek() != ")":
                bits = self.expression()
                if len(bits) == 1 and bits[0] is not None:
                    pins[pin] = bits[0]
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="testbench plusargs to write")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
    except (ValueError, IndexError) as error:
        fail(f"cannot parse {options.netlist}: {error}")

    direction, width = netlist.ports.get("scan_in", (None, None))
    if direction != "input" or width is None:
        fail("the netlist has no scan_in bus")
    chain_count = abs(width[0] - width[1]) + 1

    loads = {}
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        kind = cell_kind(cell)
        for pin, net in pins.items():
            net = netlist.resolve(net)
            pins[pin] = net
            if pin in ("X", "Y", "GCLK", "Q", "Q_N"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
        netlist.instances[name] = (cell, pins, kind)

    # clock port behind a flop, through buffers, inverters and clock gates
    clock_of = {}

    def clock_source(net):
        path = []
        while net not in clock_of:
            driver = drivers.get(net)
            if driver is None:
                clock_of[net] = (net, False)
                break
            cell, pins, kind = netlist.instances[driver]
            if kind in ("buffer", "inverter"):
                source = pins.get("A")
            elif kind == "clock_gate":
                source = pins.get("CLK")
            else:
                clock_of[net] = (f"instance {driver}", False)
                break
            if source is None:
                clock_of[net] = (f"open input of {driver}", False)
                break
            path.append((net, kind == "clock_gate"))
            net = source
        port, gated = clock_of[net]
        for step, through_gate in reversed(path):
            gated = gated or through_gate
            clock_of[step] = (port, gated)
        return clock_of[path[0][0]] if path else clock_of[net]

    # Scan flops fed from a net, through buffers and inverters, and the
    # polarity at scan_out if the net reaches it (None if it does not)
    def fanout(net, scan_out):
        found = []
        out_inverted = None
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net == scan_out:
                out_inverted = inverted
            for name, pin in loads.get(net, []):
                cell, pins, kind = netlist.instances[name]
                if kind == "scan_flop" and pin == "SCD":
                    found.append((name, inverted))
                elif kind == "buffer" and pin == "A" and "X" in pins:
                    stack.append((pins["X"], inverted))
                elif kind == "inverter" and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], inverted ^ 1))
        return found, out_inverted

    if not any(kind == "scan_flop" for cell, pins, kind in netlist.instances.values()):
        fail(f"{options.netlist} holds no scan flop")

    on_chain = set()
    rows = []
    for index in range(chain_count):
        scan_out = netlist.resolve(f"scan_out[{index}]")
        net = netlist.resolve(f"scan_in[{index}]")
        members = []
        inverted = 0
        while True:
            found, out_inverted = fanout(net, scan_out)
            if out_inverted is not None and not found:
                inverted ^= out_inverted
                break
            if len(found) != 1 or out_inverted is not None:
                where = members[-1] if members else f"scan_in[{index}]"
                reached = "reached" if out_inverted is not None else "not reached"
                fail(f"chain {index} branches or stops after {where} ({len(found)} scan inputs, scan_out {reached})")
            name, step_inverted = found[0]
            if name in on_chain:
                fail(f"chain {index} runs into {name} a second time")
            on_chain.add(name)
            members.append(name)
            inverted ^= step_inverted
            cell, pins, kind = netlist.instances[name]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                inverted ^= 1
            else:
                fail(f"scan flop {name} on chain {index} drives nothing")
        if not members:
            fail(f"chain {index} holds no flop")

        clocks = set()
        gated = 0
        for name in members:
            cell, pins, kind = netlist.instances[name]
            clock_pin = "CLK" if "CLK" in pins else "CLK_N"
            port, behind_gate = clock_source(pins.get(clock_pin, ""))
            clocks.add(port)
            gated += behind_gate
        if len(clocks) != 1 or not clocks <= {"clk", "pclk"}:
            fail(f"chain {index} is clocked from {', '.join(sorted(str(c) for c in clocks))}")
        rows.append((index, len(members), clocks.pop(), inverted, gated, members[0], members[-1]))

    scan_flops = [name for name, (cell, pins, kind) in netlist.instances.items() if kind == "scan_flop"]
    left_off = [name for name in scan_flops if name not in on_chain]
    if left_off:
        fail(f"{len(left_off)} scan flops are on no chain, first {left_off[0]}")

    with open(options.chains, "w") as handle:
        handle.write("chain length clock inverted gated first last\n")
        for row in rows:
            handle.write(" ".join(str(field) for field in row) + "\n")
    with open(options.plusargs, "w") as handle:
        handle.write(f"+chains={chain_count}\n")
        for index, length, clock, inverted, gated, first, last in rows:
            handle.write(f"+length{index}={length} +on_pclk{index}={int(clock == 'pclk')} +inverted{index}={inverted}\n")

    for index, length, clock, inverted, gated, first, last in rows:
        print(f"chain {index}: {length} flops on {clock}, {gated} behind clock gates, {'inverting' if inverted else 'not inverting'}, ends at {last}")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {chain_count} chains")


if __name__ == "__main__":
    main()
