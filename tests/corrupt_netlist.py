#!/usr/bin/env python3
"""Write a copy of a netlist with one known fault, so that a check can be seen to fail."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\((.*?)\)")


def verilog_name(name):
    """Netlist spelling of a layout instance name."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain):
        return plain
    return "\\" + plain


def instances(lines):
    """Instance name and the line numbers of its pins, for every cell instance."""
    found = {}
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            current = match.group(2).rstrip()
            found[current] = []
        if current is not None and PIN.search(line):
            found[current].append(number)
        if current is not None and line.rstrip().endswith(");"):
            current = None
    return found


def pin_line(lines, pin_lines, pin):
    for number in pin_lines:
        match = PIN.search(lines[number])
        if match and match.group(1) == pin:
            return number, match.group(2)
    raise SystemExit(f"pin {pin} not found")


def skip_flop(lines, found, order_file, chain):
    """Take a chain's middle flop off it: the next flop's scan input moves to the flop before."""
    names = []
    with open(order_file) as order:
        for line in order:
            fields = line.split()
            if int(fields[0]) == chain:
                names.append(verilog_name(fields[3]))
    if len(names) < 3:
        raise SystemExit(f"chain {chain} has {len(names)} flops, too few to skip one")
    middle = len(names) // 2
    before, skipped, after = names[middle - 1], names[middle], names[middle + 1]
    _, before_q = pin_line(lines, found[before], "Q")
    number, old = pin_line(lines, found[after], "SCD")
    lines[number] = lines[number].replace(f".SCD({old})", f".SCD({before_q})")
    return f"chain {chain}: {after} SCD moved from {old} to {before_q}, so {skipped} (flop {middle + 1}) leaves the chain"


def cut_reset(lines, found, pattern):
    """Tie one flop's reset pin inactive."""
    matches = [name for name in found if re.search(pattern, name)]
    if len(matches) != 1:
        raise SystemExit(f"{len(matches)} instances match {pattern}, one is needed: {matches[:5]}")
    name = matches[0]
    number, old = pin_line(lines, found[name], "RESET_B")
    lines[number] = lines[number].replace(f".RESET_B({old})", ".RESET_B(1'b1)")
    return f"{name}: RESET_B moved from {old} to 1'b1"


def tie_scan_input(lines, found, pattern):
    """Tie one flop's scan input low, so that its chain loses every bit shifted in ahead of it."""
    matches = [name for name in found if re.search(pattern, name)]
    if len(matches) != 1:
        raise SystemExit(f"{len(matches)} instances match {pattern}, one is needed: {matches[:5]}")
    name = matches[0]
    number, old = pin_line(lines, found[name], "SCD")
    lines[number] = lines[number].replace(f".SCD({old})", ".SCD(1'b0)")
    return f"{name}: SCD moved from {old} to 1'b0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip-flop", type=int, metavar="CHAIN")
    parser.add_argument("--chain-order", metavar="FILE")
    parser.add_argument("--cut-reset", metavar="PATTERN")
    parser.add_argument("--tie-scan-input", metavar="PATTERN")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        lines = netlist.readlines()
    found = instances(lines)
    if arguments.skip_flop is not None:
        if not arguments.chain_order:
            raise SystemExit("--skip-flop needs --chain-order")
        change = skip_flop(lines, found, arguments.chain_order, arguments.skip_flop)
    elif arguments.cut_reset:
        change = cut_reset(lines, found, arguments.cut_reset)
    elif arguments.tie_scan_input:
        change = tie_scan_input(lines, found, arguments.tie_scan_input)
    else:
        raise SystemExit("name a fault: --skip-flop, --cut-reset or --tie-scan-input")
    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"corrupted copy {arguments.output}: {change}")


if __name__ == "__main__":
    sys.exit(main())
