#!/usr/bin/env python3
"""Merge the placement's clock gate clones back into their gates, for the equivalence check."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)", re.S)
CLONE = re.compile(r"^(.*)_clone\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def read_instances(text):
    """(master, name, pins, span) of every instance in a flat netlist."""
    found = []
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        found.append((master, match.group(2).strip().lstrip("\\"), pins, match.span()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_slgcp_1", help="clock gate master")
    parser.add_argument("--gated-clock", default="GCLK", help="its output pin")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)

    # Buffers are looked through, since repair may have split an enable's net
    source = {}
    for master, name, pins, span in instances:
        if BUFFER.match(master) and pins.get("X") and pins.get("A"):
            source[pins["X"]] = pins["A"]

    def root(net):
        seen = set()
        while net in source and net not in seen:
            seen.add(net)
            net = source[net]
        return net

    gates = {name: pins for master, name, pins, span in instances if master == args.cell}
    errors = []
    renamed = {}
    removed = []
    for master, name, pins, span in instances:
        match = CLONE.match(name)
        if master != args.cell or not match:
            continue
        original = gates.get(match.group(1))
        if original is None:
            errors.append(f"clone {name} has no gate {match.group(1)}")
            continue
        for pin in sorted(set(pins) | set(original)):
            if pin == args.gated_clock:
                continue
            if root(pins.get(pin, "")) != root(original.get(pin, "")):
                errors.append(f"clone {name} differs from {match.group(1)} at {pin}: "
                              f"{pins.get(pin)} against {original.get(pin)}")
        renamed[pins[args.gated_clock]] = original[args.gated_clock]
        removed.append(span)

    if errors:
        for line in errors:
            print(f"merge_gate_clones: {line}")
        return 1

    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]

    def connect(match):
        net = match.group(2).strip()
        if net not in renamed:
            return match.group(0)
        return f".{match.group(1)}({renamed[net]})"

    text = CONNECTION.sub(connect, text)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"merge_gate_clones: {len(removed)} clones merged into {len(gates) - len(removed)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
