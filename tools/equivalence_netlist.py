#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence check: outputs taken off, and optionally one known fault."""
import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def remove_outputs(text, top, names):
    """Each named output becomes a wire of the same width, so its drivers stay but nothing compares it."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"output {name} is not a port of {top}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"\boutput(\s+(\[\d+:\d+\]\s+)?" + re.escape(name) + r"\s*;)", r"wire\1", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


def swap_inputs(text, cell, first, second, prefix):
    """Swap two input pins of the first instance of cell that reads or drives a net whose name starts with prefix."""
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for match in instance.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(2)))
        if first not in pins or second not in pins or pins[first] == pins[second]:
            continue
        if not any(net.lstrip("\\").startswith(prefix) for net in pins.values()):
            continue
        body = PIN.sub(lambda pin: swapped(pin, pins, first, second), match.group(2))
        print(f"fault: {cell} {match.group(1)} has {first} and {second} swapped "
              f"({first} was {pins[first]}, {second} was {pins[second]})")
        return text[:match.start(2)] + body + text[match.end(2):]
    sys.exit(f"no {cell} with a net under {prefix} found")


def swapped(pin, pins, first, second):
    name = pin.group(1)
    if name == first:
        return f".{name}({pins[second]} )"
    if name == second:
        return f".{name}({pins[first]} )"
    return pin.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--swap", nargs=4, metavar=("CELL", "PIN", "PIN", "NET_PREFIX"))
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        text = netlist.read()
    text = remove_outputs(text, options.top, options.remove_output)
    if options.swap:
        text = swap_inputs(text, *options.swap)
    with open(options.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
