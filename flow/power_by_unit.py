#!/usr/bin/env python3
"""Register and clock-tree power by unit, from sign-off's power report of the final netlist."""
import argparse
import collections
import re
import sys

UNITS = [
    ("lane", r"^lane\[\d+\]\.u_arc_lane\."),
    ("pole-state file", r"^lane\[\d+\]\.u_pole_state_file\."),
    ("fault sequencer", r"^u_fault_sequencer\."),
    ("history recorder", r"^u_history_recorder\."),
    ("playback streamer", r"^u_playback_streamer\."),
    ("ring slave", r"^u_ring_slave\."),
]
REGISTER = re.compile(r"^sg13g2_s?df|^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"gcp")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    print(f"POWER REPORT FAIL {message}")
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def group_of(name):
    """A register's group: its RTL name without bit and entry indices or the mapper's suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def read_netlist(path):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    text = open(path).read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        cells[name] = cell
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"no instances read from {path}")
    return cells, drivers, loads


def read_power(path):
    power = {}
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"unexpected header in {path}")
        column = header.index("total_w")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0].replace("\\", "")] = float(fields[column])
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        if line.startswith("foreach "):
            break
        match = pattern.match(line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    if not areas:
        fail(f"no cell areas in {path}")
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run folder holding power/ and activity/")
    parser.add_argument("--groups", type=int, default=25, help="register groups to list, largest power first")
    parser.add_argument("--liberty", help="cell library whose areas count the layout's standard cells")
    options = parser.parse_args()

    cells, drivers, loads = read_netlist(options.netlist)
    power = read_power(f"{options.signoff}/power/instances.tsv")
    activity = read_activity(f"{options.signoff}/activity/activity.tcl")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
    clock_rate = activity.get("clk", (0.0, 0.0))[0] / 2.0
    ring_rate = activity.get("ring_clk", (0.0, 0.0))[0] / 2.0
    if clock_rate <= 0.0 or ring_rate <= 0.0:
        fail("no clock activity")

    # Clock network: buffers, inverters and gates reached from the clock ports, with sinks below them
    outputs = collections.defaultdict(list)
    for net, (name, _pin) in drivers.items():
        outputs[name].append(net)
    tree = {}
    sink_units = {}
    stack = [("clk", None), ("ring_clk", None)]
    while stack:
        net, parent = stack.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if TREE_CELL.match(cell) or CLOCK_GATE.search(cell):
                if name in tree:
                    continue
                tree[name] = parent
                stack.extend((out, name) for out in outputs[name])
            elif pin in ("CLK", "A_CLK", "GATE_N", "GATE"):
                sink_units.setdefault(parent, collections.Counter())[unit_of(name)] += 1

    # Each tree cell's power is shared over the units of the sinks below it
    below = collections.defaultdict(collections.Counter)
    for node, counts in sink_units.items():
        while node is not None:
            below[node].update(counts)
            node = tree[node]
    tree_power = collections.Counter()
    tree_cells = 0
    for node in tree:
        if CLOCK_GATE.search(cells[node]):
            continue
        tree_cells += 1
        total = sum(below[node].values())
        if total == 0:
            fail(f"clock tree cell {node} reaches no register")
        for unit, count in below[node].items():
            tree_power[unit] += power[node] * count / total

    # Registers by unit and by group
    registers = collections.Counter()
    register_power = collections.Counter()
    gate_power = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, ""])
    for name, cell in cells.items():
        unit = unit_of(name)
        if CLOCK_GATE.search(cell):
            gate_power[unit] += power[name]
        elif REGISTER.match(cell):
            registers[unit] += 1
            register_power[unit] += power[name]
            group = groups[group_of(name)]
            rate = ring_rate if unit == "ring slave" else clock_rate
            changes = activity.get(f"{name}.Q", (None, 0.0))[0]
            if changes is None:
                fail(f"no activity on {name}.Q")
            group[0] += 1
            group[1] += power[name]
            group[2] += changes / rate
            group[3] = unit

    print(f"{'unit':20} {'registers':>9} {'register mW':>11} {'gates mW':>9} {'tree mW':>8}")
    names = [unit for unit, _ in UNITS] + ["top"]
    for unit in names:
        print(f"{unit:20} {registers[unit]:9d} {1e3 * register_power[unit]:11.2f} {1e3 * gate_power[unit]:9.2f} "
              f"{1e3 * tree_power[unit]:8.2f}")
    print(f"{'total':20} {sum(registers.values()):9d} {1e3 * sum(register_power.values()):11.2f} "
          f"{1e3 * sum(gate_power.values()):9.2f} {1e3 * sum(tree_power.values()):8.2f}")
    print(f"clock tree: {tree_cells} buffers and inverters, {1e3 * sum(power[node] for node in tree if not CLOCK_GATE.search(cells[node])):.2f} mW")
    print(f"all instances: {1e3 * sum(power.values()):.2f} mW")
    if options.liberty:
        areas = read_areas(options.liberty)
        standard = [cell for cell in cells.values() if cell.startswith("sg13g2_") and "fill" not in cell]
        unknown = sorted({cell for cell in standard if cell not in areas})
        if unknown:
            fail(f"no area for {unknown[0]} in {options.liberty}")
        print(f"standard cells: {len(standard)}, {sum(areas[cell] for cell in standard):.0f} um2 (fill aside)")

    # Clock gates: their enable's duty is the GATE pin's share of time high
    print()
    print(f"{'clock gate':60} {'enable duty':>11} {'mW':>6}")
    for name, cell in sorted(cells.items()):
        if CLOCK_GATE.search(cell):
            duty = activity.get(f"{name}.GATE")
            if duty is None:
                fail(f"no activity on {name}.GATE")
            print(f"{name:60} {duty[1]:11.4f} {1e3 * power[name]:6.3f}")

    # Register groups: changes per clock cycle bound the load enable's duty from below
    print()
    print(f"{'register group':60} {'unit':18} {'bits':>5} {'mW':>7} {'changes':>8}")
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for name, (bits, group_power, changes, unit) in ranked[:options.groups]:
        print(f"{name:60} {unit:18} {bits:5d} {1e3 * group_power:7.3f} {changes / bits:8.5f}")


if __name__ == "__main__":
    main()
