#!/usr/bin/env python3
"""Deliberate test bug: spoil one instance in a built DEF in place, so that an own check can be seen to fail."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\w+)")
CONNECTION = r"\(\s*{}\s+{}\s*\)"


def plain(name):
    return name.replace("\\", "")


def one_instance(lines, pattern):
    """Line number and DEF name of the one component whose name matches the pattern."""
    found = []
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match and re.search(pattern, plain(match.group(2))):
                found.append((number, match.group(2)))
    if len(found) != 1:
        raise SystemExit(f"{len(found)} components match {pattern}, one is needed: {[name for _, name in found[:5]]}")
    return found[0]


def units(lines):
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    raise SystemExit("no UNITS line")


def move(lines, pattern, dx_um, dy_um):
    number, name = one_instance(lines, pattern)
    scale = units(lines)
    match = COMPONENT.match(lines[number])
    x = int(match.group(4)) + round(dx_um * scale)
    y = int(match.group(5)) + round(dy_um * scale)
    lines[number] = COMPONENT.sub(lambda m: f"{m.group(1)}{m.group(2)}{m.group(3)}{x} {y}{m.group(6)}{m.group(7)}",
                                  lines[number], count=1)
    return f"{plain(name)} moved by {dx_um} um in x and {dy_um} um in y"


def orient(lines, pattern, orientation):
    number, name = one_instance(lines, pattern)
    lines[number] = COMPONENT.sub(lambda m: f"{m.group(1)}{m.group(2)}{m.group(3)}{m.group(4)} {m.group(5)}"
                                            f"{m.group(6)}{orientation}", lines[number], count=1)
    return f"{plain(name)} turned to {orientation}"


def reconnect(lines, pattern, pin, net):
    """Move one pin from its net to another net, in the NETS section."""
    _, name = one_instance(lines, pattern)
    connection = re.compile(CONNECTION.format(re.escape(name), re.escape(pin)))
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS"))
    removed = None
    target = None
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith("END NETS"):
            break
        if removed is None and connection.search(line):
            lines[number] = connection.sub("", line, count=1)
            removed = number
        if target is None and re.match(rf"\s*-\s+{re.escape(net)}\s", line):
            target = number
    if removed is None or target is None:
        raise SystemExit(f"pin {plain(name)}/{pin} or net {net} not found")
    lines[target] = re.sub(rf"(-\s+{re.escape(net)})(\s)", lambda m: f"{m.group(1)} ( {name} {pin} ){m.group(2)}",
                           lines[target], count=1)
    return f"{plain(name)}/{pin} moved to net {net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--move", nargs=3, metavar=("PATTERN", "DX_UM", "DY_UM"))
    parser.add_argument("--orient", nargs=2, metavar=("PATTERN", "ORIENTATION"))
    parser.add_argument("--reconnect", nargs=3, metavar=("PATTERN", "PIN", "NET"))
    arguments = parser.parse_args()

    with open(arguments.def_file) as design:
        lines = design.readlines()
    if arguments.move:
        change = move(lines, arguments.move[0], float(arguments.move[1]), float(arguments.move[2]))
    elif arguments.orient:
        change = orient(lines, *arguments.orient)
    elif arguments.reconnect:
        change = reconnect(lines, *arguments.reconnect)
    else:
        raise SystemExit("name a fault: --move, --orient or --reconnect")
    with open(arguments.def_file, "w") as design:
        design.writelines(lines)
    print(f"fault in {arguments.def_file}: {change}")


if __name__ == "__main__":
    sys.exit(main())
