#!/usr/bin/env python3
"""Functional patch of a routed layout: the changed registers' fan-in cones of a new synthesis, as ECO commands."""
import argparse
import collections
import hashlib
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
NET = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?")

# Cells whose inputs commute, by function, as groups of pins
COMMUTING = {
    "and2": [["A", "B"]], "and3": [["A", "B", "C"]], "and4": [["A", "B", "C", "D"]],
    "nand2": [["A", "B"]], "nand3": [["A", "B", "C"]], "nand4": [["A", "B", "C", "D"]],
    "or2": [["A", "B"]], "or3": [["A", "B", "C"]], "or4": [["A", "B", "C", "D"]],
    "nor2": [["A", "B"]], "nor3": [["A", "B", "C"]], "nor4": [["A", "B", "C", "D"]],
    "xor2": [["A", "B"]], "xnor2": [["A", "B"]],
    "a21o": [["A1", "A2"]], "a21oi": [["A1", "A2"]], "o21ai": [["A1", "A2"]],
    "a22oi": [["A1", "A2"], ["B1", "B2"]], "a221oi": [["A1", "A2"], ["B1", "B2"]],
}


def function_of(master):
    """sg13g2_nand2_2 -> nand2"""
    name = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    return re.sub(r"_\d+$", "", name)


class Library:
    """Pin directions, output functions and kinds of the cells, from Liberty."""

    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        self.kinds = {}
        for path in paths:
            cell = None
            pin = None
            for line in open(path):
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    self.directions[cell] = {}
                    self.functions[cell] = {}
                    self.kinds[cell] = "logic"
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    self.kinds[cell] = "register"
                if "clock_gating_integrated_cell" in line:
                    self.kinds[cell] = "clock_gate"
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and pin:
                    self.directions[cell][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    self.functions[cell][pin] = match.group(1)
        for cell, pins in self.directions.items():
            if cell.startswith("RM_"):
                self.kinds[cell] = "macro"

    def output_pins(self, master):
        return [pin for pin, direction in self.directions[master].items() if direction == "output"]

    def is_output(self, master, pin):
        bare = re.sub(r"\[\d+\]$", "", pin)
        pins = self.directions[master]
        return pins.get(pin, pins.get(bare)) == "output"


def compile_function(text):
    """A Liberty function as a Python expression over a dict v and the all-ones mask M."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = term()
        while peek() in ("+", "^"):
            operator = "|" if take() == "+" else "^"
            left = f"({left} {operator} {term()})"
        return left

    def term():
        left = factor()
        while peek() == "*":
            take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            return f"(M ^ {factor()})"
        if token == "(":
            inner = expression()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v['{token}']"

    return eval("lambda v, M: " + expression())


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.ports = {}
        for match in DECLARATION.finditer(text):
            direction, _, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        self.masters = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            if master not in library.directions:
                sys.exit(f"{path}: no Liberty view of {master} ({name})")
            self.masters[name] = master
            pins = {}
            for pin, nets in PIN.findall(body):
                nets = [net.lstrip("\\") for net in NET.findall(nets)]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.pins[name] = pins
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)


class Signatures:
    """Values of every net under the same random values of registers, ports, macros and clock gates, with the scan
    inputs held low. Equal values over many draws stand for equal functions, and the final equivalence check proves
    the patched layout."""

    def __init__(self, netlist, library, width, held):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.values = {}
        self.compiled = {}

    def leaf_key(self, net):
        if self.netlist.ports.get(net) == "input":
            return f"port {net}"
        if net not in self.netlist.driver:
            return f"undriven {net}"
        name, pin = self.netlist.driver[net]
        kind = self.library.kinds[self.netlist.masters[name]]
        if kind in ("register", "clock_gate", "macro"):
            return f"cell {name} {pin}"
        return None

    def random(self, key):
        if key in self.held:
            return self.held[key]
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
        value = 0
        draw = 0
        while value.bit_length() < self.width or draw == 0:
            value = (value << 256) | int.from_bytes(hashlib.sha256(f"{seed} {draw}".encode()).digest(), "big")
            draw += 1
        return value & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.random(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master = self.netlist.masters[name]
            inputs = dict((p, n) for p, n in self.netlist.pins[name].items() if not self.library.is_output(master, p))
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            if (master, pin) not in self.compiled:
                self.compiled[(master, pin)] = compile_function(self.library.functions[master][pin])
            self.values[current] = self.compiled[(master, pin)](
                dict((p, self.values[n]) for p, n in inputs.items()), self.mask)
            stack.pop()
        return self.values[net]


def write_patched(arguments, old, library, register_lines, cells, rewires, new, old_names):
    """The start's synthesized netlist with the same cones, for sign-off's netlist comparison."""
    ties = []

    def old_net(reference, owner):
        kind, name = reference.split(" ", 1)
        name = name.strip("{}")
        if kind == "new":
            return name
        if kind == "tie":
            tie = f"{arguments.prefix}_synth_tie_{len(ties) + 1}"
            ties.append((tie, f"sg13g2_{name}", f"{tie}_net", "L_HI" if name == "tiehi" else "L_LO"))
            return f"{tie}_net"
        if name in old.ports:
            return name
        if name in old_names:
            cell, pin = old_names[name]
            return old.pins[cell][pin]
        sys.exit(f"{owner}: no net of the synthesized start netlist for {reference}")

    pins = {name: dict(connections) for name, connections in old.pins.items()}
    masters = dict(old.masters)
    for name, master, connections in register_lines:
        masters[name] = new.masters[name]
        pins[name] = {pin: old_net(reference, name) for pin, reference in connections}
    for name, master, connections in cells:
        masters[name] = master
        pins[name] = {pin: old_net(reference, name) for pin, reference in connections}
    for name, pin, reference in rewires:
        pins[name][pin] = old_net(reference, name)
    for tie, master, net, pin in ties:
        masters[tie] = master
        pins[tie] = {pin: net}

    # Dead logic, back from the rewired register inputs
    while True:
        loads = collections.Counter()
        for name, connections in pins.items():
            for pin, net in connections.items():
                if not library.is_output(masters[name], pin):
                    loads[net] += 1
        dead = [name for name, master in masters.items() if library.kinds[master] == "logic"
                and all(loads[net] == 0 and old.ports.get(net) != "output"
                        for pin, net in pins[name].items() if library.is_output(master, pin))]
        if not dead:
            break
        for name in dead:
            del masters[name]
            del pins[name]

    text = open(arguments.old).read()
    header = text[:text.index(";", text.index("module")) + 1]
    declarations = [line for line in text.splitlines() if re.match(r"\s*(input|output|wire)\b", line)]
    known = set(old.ports)
    for connections in old.pins.values():
        known.update(connections.values())
    nets = set()
    for connections in pins.values():
        nets.update(connections.values())
    # A bit of a declared vector is written as a bit select, every other name that needs it escaped
    vectors = set(re.findall(r"^\s*(?:input|output|wire)\s+\[\d+:\d+\]\s+(\w+)\s*;", text, re.M))

    def verilog_name(net):
        match = re.fullmatch(r"(\w+)\[\d+\]", net)
        if (match and match.group(1) in vectors) or re.fullmatch(r"[A-Za-z_]\w*", net):
            return net
        return f"\\{net} "

    with open(arguments.patched_netlist, "w") as out:
        out.write(f"/* {arguments.old} with the cones of {arguments.new}, written by flow/eco_patch.py */\n")
        out.write(header[header.index("module"):] + "\n")
        out.write("\n".join(declarations) + "\n")
        for net in sorted(nets - known):
            out.write(f"  wire {verilog_name(net)};\n")
        for name in sorted(masters):
            body = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(pins[name].items())
                             if "[" not in pin)
            buses = collections.defaultdict(dict)
            for pin, net in pins[name].items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
            for bus, bits in sorted(buses.items()):
                joined = ", ".join(verilog_name(bits[index]) for index in sorted(bits, reverse=True))
                body += f", .{bus}({{ {joined} }})"
            out.write(f"  {masters[name]} {verilog_name(name)} ({body.lstrip(', ')});\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed start layout")
    parser.add_argument("--reach", type=float, default=40.0,
                        help="farthest driver, in um from the patched register, of a net that a new gate may read")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--twins", required=True, help="plain flop and scan twin pairs")
    parser.add_argument("--held", default="scan_en", help="inputs held low, as the equivalence check holds them")
    parser.add_argument("--width", type=int, default=2048, help="random draws per net")
    parser.add_argument("--reuse", choices=["leaves", "function"], default="leaves",
                        help="what a cone may read from the start layout: register, macro and port nets alone, so that "
                        "the copy computes exactly the patched netlist's function, or also gates of the same function "
                        "over the draws, which can differ where the draws never reach")
    parser.add_argument("--old", help="synthesized netlist of the start layout's RTL")
    parser.add_argument("--patched-netlist", help="where to write that netlist with the same cones")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--clock-gates", action="store_true",
                        help="also patch clock gates whose enable computes another function")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library)
    twins = dict(zip(arguments.twins.split()[0::2], arguments.twins.split()[1::2]))
    held = dict((f"port {name}", 0) for name in arguments.held.split())
    new_values = Signatures(new, library, arguments.width, held)
    layout_values = Signatures(layout, library, arguments.width, held)

    # Layout nets by value. A value that is nearly constant over the draws says too little, so such nets are not
    # reused and their cones are copied.
    margin = arguments.width // 32

    def telling(value):
        return margin <= bin(value).count("1") <= arguments.width - margin

    known = collections.defaultdict(list)
    for net in sorted(layout.driver):
        value = layout_values.value(net)
        if telling(value):
            known[value].append(net)

    # Places of the start's cells, so that a new gate reads only a net driven near the register that it feeds
    places = {}
    units = 1000.0
    in_components = False
    for line in open(arguments.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)

    def nearest_known(value, anchor):
        best = None
        best_distance = arguments.reach
        for net in known.get(value, []):
            driver = layout.driver[net][0]
            if driver not in places:
                continue
            x, y = places[driver]
            distance = abs(x - anchor[0]) + abs(y - anchor[1])
            if distance <= best_distance:
                best, best_distance = net, distance
        return best

    # Registers that are new, and registers whose data or reset input computes another function
    registers = sorted(name for name, master in new.masters.items() if library.kinds[master] == "register")
    added = [name for name in registers if name not in layout.masters]

    def reaches_added(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in new.driver:
                continue
            seen.add(current)
            name, pin = new.driver[current]
            if name in added:
                return True
            if library.kinds[new.masters[name]] != "logic":
                continue
            stack.extend(n for p, n in new.pins[name].items() if not library.is_output(new.masters[name], p))
        return False

    gates = []
    if arguments.clock_gates:
        gates = sorted(name for name, master in new.masters.items() if library.kinds[master] == "clock_gate")
        for name in gates:
            if name not in layout.masters:
                sys.exit(f"{name}: a new clock gate needs a place in the built clock tree, which the patch does not make")

    changed = []
    for name, pins in [(name, ("D", "RESET_B")) for name in registers] + [(name, ("GATE",)) for name in gates]:
        if name in added:
            continue
        for pin in pins:
            net = new.pins[name].get(pin)
            layout_net = layout.pins[name].get(pin)
            if net is None:
                continue
            if layout_net is None or new_values.value(net) != layout_values.value(layout_net) or reaches_added(net):
                changed.append((name, pin))

    # A new register's output keeps the patched netlist's name, unless the layout has a net of that name
    layout_nets = set(layout.driver) | set(layout.ports)
    for pins in layout.pins.values():
        layout_nets.update(pins.values())

    def output_net(name):
        net = new.pins[name]["Q"]
        return net if net not in layout_nets else f"{net}_{arguments.prefix}"

    # Cone copy: a net of the new netlist becomes a layout net of the same value, a register or macro pin of the same
    # name, or a copy of its gate
    mapped = {}
    cells = []
    old_names = {}

    def reference(net, anchor):
        if net in mapped:
            return mapped[net]
        value = new_values.value(net)
        key = new_values.leaf_key(net)
        if net in new.driver and key is None:
            name, pin = new.driver[net]
            function = library.functions[new.masters[name]].get(pin)
            if function in ("0", "1"):
                mapped[net] = "tie " + ("tielo" if function == "0" else "tiehi")
                return mapped[net]
        if key is not None and key.startswith("port "):
            mapped[net] = f"net {{{net}}}"
            return mapped[net]
        if key is not None and key.startswith("cell "):
            name, pin = new.driver[net]
            if name in added:
                mapped[net] = f"new {{{output_net(name)}}}"
            elif name in layout.pins and pin in layout.pins[name]:
                mapped[net] = f"net {{{layout.pins[name][pin]}}}"
                old_names[layout.pins[name][pin]] = (name, pin)
            else:
                sys.exit(f"{net}: its driver {name} is not in the layout")
            return mapped[net]
        if key is not None:
            sys.exit(f"{net}: {key}")
        reuse = nearest_known(value, anchor) if arguments.reuse == "function" and telling(value) else None
        if reuse is not None:
            mapped[net] = f"net {{{reuse}}}"
            return mapped[net]
        name, pin = new.driver[net]
        if function_of(new.masters[name]) == "buf":
            mapped[net] = reference([n for p, n in new.pins[name].items() if p != pin][0], anchor)
            return mapped[net]
        index = len(cells) + 1
        mapped[net] = f"new {{{arguments.prefix}_net_{index}}}"
        cell = [f"{arguments.prefix}_cell_{index}", new.masters[name], []]
        cells.append(cell)
        for p, n in sorted(new.pins[name].items()):
            cell[2].append((p, mapped[net] if p == pin else reference(n, anchor)))
        return mapped[net]

    # A new register is anchored at the start register whose name shares the longest beginning with its own
    def anchor_of(name):
        if name in places:
            return places[name]
        best = max(places, key=lambda other: (len(os.path.commonprefix([name, other])), other))
        return places[best]

    register_lines = []
    for name in added:
        connections = []
        for pin, net in sorted(new.pins[name].items()):
            if pin == "Q":
                connections.append((pin, f"new {{{output_net(name)}}}"))
            elif pin == "CLK":
                key = new_values.leaf_key(net)
                if key == f"port {net}":
                    connections.append((pin, f"clock {{{net}}}"))
                else:
                    gate, gate_pin = new.driver[net]
                    connections.append((pin, f"clock {{{layout.pins[gate][gate_pin]}}}"))
                    old_names[layout.pins[gate][gate_pin]] = (gate, gate_pin)
            else:
                connections.append((pin, reference(net, anchor_of(name))))
        register_lines.append((name, twins.get(new.masters[name], new.masters[name]), connections))
    rewires = [(name, pin, reference(new.pins[name][pin], anchor_of(name))) for name, pin in changed]

    with open(arguments.output, "w") as out:
        out.write(f"# ECO patch: cones of {arguments.new} on {arguments.layout}, written by flow/eco_patch.py\n")
        out.write(f"# {len(added)} registers added, {len(changed)} register inputs changed, {len(cells)} gates\n")
        for name, master, connections in register_lines:
            pins = " ".join(f"{pin} {{{ref}}}" for pin, ref in connections)
            out.write(f"eco_register {{{name}}} {master} {{{pins}}}\n")
        for cell, master, connections in cells:
            pins = " ".join(f"{pin} {{{ref}}}" for pin, ref in connections)
            out.write(f"eco_cell {cell} {master} {{{pins}}}\n")
        for name, pin, ref in rewires:
            out.write(f"eco_connect {{{name}}} {pin} {{{ref}}}\n")
    if arguments.patched_netlist:
        if arguments.reuse != "leaves":
            sys.exit("a patched netlist needs cones copied down to registers, macros and ports")
        old = Netlist(arguments.old, library)
        write_patched(arguments, old, library, register_lines, cells, rewires, new, old_names)
    print(f"registers added {len(added)}, register inputs changed {len(changed)}, gates {len(cells)}")
    for name in added:
        print(f"added {name}")
    for name, pin in changed:
        print(f"changed {name} {pin}")


if __name__ == "__main__":
    main()
