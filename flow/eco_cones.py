#!/usr/bin/env python3
"""Fan-in cones of the changed registers, as an edit list for the layout."""

import argparse
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w*$")


def fail(text):
    print(f"eco_cones: {text}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """RTL name of a register, without the cell suffix that synthesis adds."""
    return instance.split("$", 1)[0]


def glob_pattern(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def tcl_word(text):
    return "{" + text + "}"


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.alias = {}
        try:
            self.parse()
        except (ValueError, IndexError) as error:
            fail(f"cannot parse {path}: {error}")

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
            return [plain(token)]
        if token[0].isdigit():
            return [f"constant {token}"]
        if self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                raise ValueError(f"part select of {token} near token {self.position}")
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
            name = plain(self.next())
            if direction in ("input", "output", "inout"):
                if width is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(width), max(width) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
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
            if token in DECLARATIONS:
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(reversed(left), reversed(right)):
                    self.alias[target] = source
            else:
                self.instance(token)

    def instance(self, cell):
        if self.peek() == "#":
            self.next()
            self.expect("(")
            depth = 1
            while depth:
                token = self.next()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = plain(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            if self.peek() != ")":
                bits = self.expression()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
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


def pin_directions(lef_path):
    directions = {}
    macro = None
    pin = None
    try:
        with open(lef_path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    except OSError as error:
        fail(f"cannot read {lef_path}: {error}")
    return directions


def pin_direction(pins, pin):
    return pins.get(pin, pins.get(pin.split("[")[0]))


def cell_functions(liberty_path):
    """Output functions of the combinational cells, on bit-parallel integers."""
    functions = {}
    cell = None
    pin = None
    try:
        with open(liberty_path) as handle:
            for line in handle:
                match = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    except OSError as error:
        fail(f"cannot read {liberty_path}: {error}")

    compiled = {}
    for cell, pins in functions.items():
        if any(re.search(r"\bI?Q(_N)?\b|CLK|GATE", text) for text in pins.values()):
            continue
        code = {}
        for pin, text in pins.items():
            expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
            if re.search(r"[^\w\s~&|^()]", expression):
                fail(f"cannot read the function {text!r} of {cell}/{pin}")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            code[pin] = eval(f"lambda v, MASK: ({expression}) & MASK")
        compiled[cell] = code
    return compiled


class Signatures:
    """Values of every net for the same random states of registers, ports and macros."""

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1
        self.cache = {}

    def source(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            # Three words in four are drawn at even odds, so that a 10-bit
            # address decode is hit some 12 times in 16,384 states. The
            # fourth leans towards 0 or 1, so that wide ANDs and ORs switch.
            for word in range(self.width // 64):
                bits = generator.getrandbits(64)
                if word % 4 == 3:
                    for _ in range(word // 4 % 4 + 1):
                        other = generator.getrandbits(64)
                        bits = bits & other if word // 4 % 2 else bits | other
                value |= bits << (64 * word)
            self.cache[key] = value
        return self.cache[key]

    def simulate(self, netlist, drivers, functions):
        values = {}
        for net, driver in drivers.items():
            if driver[0] == "port":
                values[net] = self.source(f"port {driver[1]}")
        for net, driver in drivers.items():
            if driver[0] != "pin" or net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = drivers.get(current)
                if driver is None:
                    values[current] = self.mask if re.match(r"constant .*1$", current) else 0
                    stack.pop()
                    continue
                _, instance, pin = driver
                cell, pins = netlist.instances[instance]
                if cell not in functions:
                    if FLOP.match(cell):
                        value = self.source(f"register {register_name(instance)}")
                        values[current] = value ^ self.mask if pin == "Q_N" else value
                    else:
                        values[current] = self.source(f"pin {instance}/{pin}")
                    stack.pop()
                    continue
                inputs = [net for name, net in pins.items() if name not in functions[cell]]
                waiting = [net for net in inputs if net not in values]
                if waiting:
                    if len(stack) > 200000:
                        fail(f"combinational loop through {instance}")
                    stack.extend(waiting)
                    continue
                arguments = {name: values[net] for name, net in pins.items() if name not in functions[cell]}
                for output, function in functions[cell].items():
                    if output in pins:
                        values[pins[output]] = function(arguments, self.mask)
                if current not in values:
                    values[current] = 0
                stack.pop()
        return values


def supports(netlist, drivers, functions):
    """For each net, the registers, ports and macro pins that its logic reads."""
    memo = {}

    def support(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                memo[current] = frozenset()
                stack.pop()
                continue
            if driver[0] == "port":
                memo[current] = frozenset([f"port {driver[1]}"])
                stack.pop()
                continue
            _, instance, pin = driver
            cell, pins = netlist.instances[instance]
            if cell not in functions:
                key = f"register {register_name(instance)}" if FLOP.match(cell) else f"pin {instance}/{pin}"
                memo[current] = frozenset([key])
                stack.pop()
                continue
            inputs = [net for name, net in pins.items() if name not in functions[cell]]
            waiting = [net for net in inputs if net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            found = frozenset().union(*(memo[net] for net in inputs))
            for output in functions[cell]:
                if output in pins:
                    memo[pins[output]] = found
            if current not in memo:
                memo[current] = found
            stack.pop()
        return memo[net]

    return support


def net_drivers(netlist, directions):
    drivers = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for name, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            fail(f"no LEF view of {cell} ({name}) in {netlist.path}")
        for pin, net in pins.items():
            net = netlist.resolve(net)
            pins[pin] = net
            direction = pin_direction(directions[cell], pin)
            if direction is None:
                fail(f"{cell} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} of {netlist.path} has two drivers, {drivers[net][1]} and {name}")
                drivers[net] = ("pin", name, pin)
    return drivers


def def_positions(path):
    """Cell origins of a DEF, by name without escapes."""
    positions = {}
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    inside = line.startswith("COMPONENTS ")
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not positions:
        fail(f"no placed cells in {path}")
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="netlist of the base layout")
    parser.add_argument("--lef", required=True, action="append", help="cell or macro LEF")
    parser.add_argument("--liberty", required=True, help="cell Liberty, for the cell functions")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base layout, for the places of cells")
    parser.add_argument("--siblings", default="", help="pairs of new and older register names")
    parser.add_argument("--registers", required=True, help="changed and new registers, * as wildcard")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--width", type=int, default=16384, help="random states simulated")
    parser.add_argument("--output", required=True, help="Tcl edit list to write")
    options = parser.parse_args()

    directions = {}
    for path in options.lef:
        directions.update(pin_directions(path))
    functions = cell_functions(options.liberty)
    netlist = Netlist(options.netlist)
    layout = Netlist(options.layout)
    patterns = [glob_pattern(word) for word in options.registers.split()]
    if not patterns:
        fail("no registers named")
    drivers = net_drivers(netlist, directions)
    layout_drivers = net_drivers(layout, directions)

    # registers by RTL name, without the layout's spare flops
    registers = {}
    for name, (cell, _) in netlist.instances.items():
        if FLOP.match(cell):
            registers.setdefault(register_name(name), []).append(name)
    base_registers = {register_name(name) for name, (cell, _) in layout.instances.items()
                      if FLOP.match(cell) and not name.startswith("spare_")}
    changed = sorted(name for name in registers if any(pattern.match(name) for pattern in patterns))
    for pattern, word in zip(patterns, options.registers.split()):
        if not any(pattern.match(name) for name in registers):
            fail(f"{word} matches no register of {netlist.path}")
    unlisted = sorted(name for name in registers if name not in base_registers and name not in changed)
    if unlisted:
        fail(f"{len(unlisted)} registers are new but not listed, such as {', '.join(unlisted[:5])}")
    gone = sorted(name for name in base_registers if name not in registers)
    if gone:
        fail(f"{len(gone)} registers of the base are not in the revision, such as {', '.join(gone[:5])}")
    for name in changed:
        if len(registers[name]) != 1:
            fail(f"register {name} has {len(registers[name])} cells")

    # Signals of the layout that the revision computes as well are used as
    # they are, so that only what is new is copied. A pair is looked up by
    # its values on one set of random states and must then agree on a second
    # set, twice as large.
    signatures = Signatures(options.width, "eco")
    values = signatures.simulate(netlist, drivers, functions)
    layout_values = signatures.simulate(layout, layout_drivers, functions)
    confirm = Signatures(2 * options.width, "confirm")
    confirm_values = confirm.simulate(netlist, drivers, functions)
    confirm_layout = confirm.simulate(layout, layout_drivers, functions)
    # A net that takes one value in fewer than 16 states could pair with
    # any other that rarely switches.
    least = 16
    found = {}
    for net, driver in layout_drivers.items():
        if driver[0] != "pin":
            continue
        cell = layout.instances[driver[1]][0]
        if cell not in functions or re.search(r"__(clk|conb|dly)", cell) or driver[1].startswith("spare_"):
            continue
        value = layout_values[net]
        ones = bin(value).count("1")
        if least <= ones <= options.width - least:
            found.setdefault(value, []).append((net, driver[1]))

    # Of several layout nets with the signal, the one driven nearest to the
    # register whose cone asks for it is taken.
    positions = def_positions(options.def_file)
    layout_registers = {register_name(name): name for name, (cell, _) in layout.instances.items()
                        if FLOP.match(cell) and not name.startswith("spare_")}
    siblings = dict(zip(options.siblings.split()[0::2], options.siblings.split()[1::2]))

    def home(name):
        if name in layout_registers:
            return positions.get(layout_registers[name])
        for prefix, sibling in siblings.items():
            if name == prefix or name.startswith(prefix + "["):
                older = sibling + name[len(prefix):]
                if older in layout_registers:
                    return positions.get(layout_registers[older])
        return None

    # Random states cannot tell apart two nets that differ only when a rare
    # select is set, such as a read mux and one of its inputs. A pair must
    # therefore also read exactly the same registers, ports and macro pins.
    support = supports(netlist, drivers, functions)
    layout_support = supports(layout, layout_drivers, functions)

    def paired(net, inverted, place):
        value = values[net] ^ (signatures.mask if inverted else 0)
        expected = confirm_values[net] ^ (confirm.mask if inverted else 0)
        candidates = [entry for entry in found.get(value, [])
                      if confirm_layout[entry[0]] == expected and layout_support(entry[0]) == support(net)]
        if not candidates:
            return None
        if place is None:
            return min(candidates)[0]
        return min(candidates, key=lambda entry: (abs(positions.get(entry[1], (0, 0))[0] - place[0])
                                                  + abs(positions.get(entry[1], (0, 0))[1] - place[1]), entry))[0]

    # A signal that the new registers reach is never taken from the layout,
    # which has no such registers. Random states would rarely tell such a
    # pair apart, because the read-back of a new field differs from the old
    # read data at one address only.
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell in functions:
            for pin, net in pins.items():
                if pin not in functions[cell]:
                    loads.setdefault(net, []).append(name)
    reached = set()
    pending = []
    for name in changed:
        if name not in base_registers:
            _, pins = netlist.instances[registers[name][0]]
            pending += [net for pin, net in pins.items() if pin in ("Q", "Q_N")]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for load in loads.get(net, []):
            cell, pins = netlist.instances[load]
            pending += [pins[pin] for pin in functions[cell] if pin in pins]

    # cones, from each D pin back to registers, macros, ports and layout signals
    cells = {}
    boundary = {}
    roots = {}
    for name in changed:
        instance = registers[name][0]
        cell, pins = netlist.instances[instance]
        if "D" not in pins:
            fail(f"register {instance} has no D connection")
        roots[name] = (instance, cell, pins["D"])
        place = home(name)
        pending = [pins["D"]]
        while pending:
            net = pending.pop()
            if net in boundary or net in cells:
                continue
            if net.startswith("constant "):
                fail(f"a cone reads the literal {net.split()[1]}, which synthesis should tie with a cell")
            driver = drivers.get(net)
            if driver is None:
                fail(f"net {net} in a cone has no driver")
            if driver[0] == "port":
                boundary[net] = ("port", driver[1])
                continue
            _, source, pin = driver
            source_cell, source_pins = netlist.instances[source]
            if source_cell not in functions:
                if FLOP.match(source_cell):
                    boundary[net] = ("register", register_name(source), pin)
                else:
                    boundary[net] = ("instance", source, pin)
                continue
            match = None if net in reached else paired(net, False, place)
            if match:
                boundary[net] = ("net", match)
                continue
            match = None if net in reached else paired(net, True, place)
            if match:
                boundary[net] = ("inverted", match)
                continue
            cells[net] = source
            for input_pin, input_net in source_pins.items():
                if pin_direction(directions[source_cell], input_pin) == "INPUT":
                    pending.append(input_net)

    # Every pair must hold on a third set of states as well.
    check = Signatures(2 * options.width, "check")
    values = check.simulate(netlist, drivers, functions)
    layout_values = check.simulate(layout, layout_drivers, functions)
    for net, (kind, *where) in boundary.items():
        if kind in ("net", "inverted"):
            expected = values[net] ^ (check.mask if kind == "inverted" else 0)
            if layout_values[where[0]] != expected:
                fail(f"layout net {where[0]} matched {net} of the revision on one set of states and not on another")

    # new names, in netlist order so that a rerun gives the same names
    order = {name: index for index, name in enumerate(netlist.instances)}
    cone_cells = sorted(set(cells.values()), key=order.get)
    net_names = {}
    for source in cone_cells:
        cell, pins = netlist.instances[source]
        for pin, net in pins.items():
            if net in cells and net not in net_names:
                net_names[net] = f"{options.prefix}net_{len(net_names)}"
    for net in sorted(boundary):
        net_names.setdefault(net, f"{options.prefix}net_{len(net_names)}")
    edits = []
    for source in cone_cells:
        cell, pins = netlist.instances[source]
        # an output that nothing in the cones reads stays open
        edits.append((cell, {pin: net_names[net] for pin, net in pins.items() if net in net_names}))
    nets = []
    for net, name in net_names.items():
        if net in boundary and boundary[net][0] == "inverted":
            inverted = f"{name}_inverted"
            nets.append((inverted, ("net", boundary[net][1])))
            nets.append((name, ("new",)))
            edits.append(("sky130_fd_sc_hd__inv_1", {"A": inverted, "Y": name}))
        else:
            nets.append((name, boundary.get(net, ("new",))))

    with open(options.output, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {options.netlist} and {options.layout}\n")
        out.write("set eco_nets {\n")
        for name, kind in nets:
            out.write(f"    {{{name} {' '.join(tcl_word(word) for word in kind)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for index, (cell, pins) in enumerate(edits):
            connections = " ".join(f"{pin} {net}" for pin, net in pins.items())
            out.write(f"    {{{options.prefix}{index} {cell} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in changed:
            instance, cell, net = roots[name]
            state = "changed" if name in base_registers else "new"
            out.write(f"    {{{tcl_word(name)} {tcl_word(instance)} {cell} {net_names[net]} {state}}}\n")
        out.write("}\n")

    new = sum(1 for name in changed if name not in base_registers)
    kinds = {}
    for kind, *_ in boundary.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco_cones: {len(changed)} registers ({new} new), {len(edits)} cells to add, "
          f"{len(boundary)} boundary nets ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")


if __name__ == "__main__":
    main()
