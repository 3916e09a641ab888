#!/usr/bin/env python3
"""Workload power of one level by class, by unit and by register group.

Reads a sign-off run's power/instances.tsv and activity/activity.tcl, its
report.json and the level's final netlist, and prints reStructuredText
tables. Fails on a missing file or a line it cannot read.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(sdf|df|dll|dlh)")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)")
SRAM = re.compile(r"^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SKIPPED = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: not an instance power table")
        total = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: line not read")
            rows[fields[0]] = (fields[1], float(fields[total]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The values end where the script that applies them starts
            if line.startswith("foreach "):
                ended = True
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: line not read")
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not ended or not activity:
        fail(f"{path}: cut short, or no activity")
    return activity


def read_netlist(path):
    """Instance -> (cell, {pin: net}) of a flat netlist"""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:] if ");" in text else ""
    instances = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[plain(name)] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances read")
    return instances


def clock_network(instances, clock):
    """Clock buffers and gates on the clock's tree, and the gate (or None) above each register"""
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK", "Q_N"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    buffers = set()
    gates = set()
    gate_of = {}
    frontier = [(clock, None)]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if REGISTER.match(cell) and pin in ("CLK", "GATE_N", "GATE"):
                gate_of[name] = gate
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                gates.add(name)
                frontier.append((pins.get("GCLK"), name))
            elif BUFFER.match(cell) and pin == "A":
                buffers.add(name)
                output = pins.get("X") or pins.get("Y")
                frontier.append((output, gate))
    return buffers, gates, gate_of


def group_of(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    if instance.startswith("spare_"):
        return "spare cells"
    return "(partition's own registers)" if instance.endswith("_") else "(other)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, default=8.333)
    parser.add_argument("--hold-below", type=float, default=0.1,
                        help="a register holds on most cycles when its bits toggle less often than this per cycle")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    options = parser.parse_args()

    folder = Path(options.signoff)
    for needed in ("power/instances.tsv", "activity/activity.tcl", "report.json"):
        if not (folder / needed).is_file():
            fail(f"{folder / needed} is missing")
    power = read_instances(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    figures = json.loads((folder / "report.json").read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{folder}/report.json has no power_mw")
    instances = read_netlist(options.netlist)
    buffers, gates, gate_of = clock_network(instances, options.clock)
    if not gate_of:
        fail(f"no register found on clock {options.clock}")
    clock_rate = 2.0 / (options.period_ns * 1e-9)

    classes = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    groups = defaultdict(lambda: {"bits": 0, "mw": 0.0, "gated": 0, "toggles": 0.0, "clocks": 0.0})
    for name, (cell, watts) in power.items():
        milliwatts = watts * 1e3
        if SKIPPED.match(cell):
            kind = "fill, tie and antenna cells"
        elif REGISTER.match(cell):
            kind = "registers"
        elif CLOCK_GATE.match(cell):
            kind = "clock gates"
        elif name in buffers:
            kind = "clock buffers"
        elif SRAM.match(cell):
            kind = "SRAMs"
        elif cell == "rudp_channel":
            kind = "partitions"
        else:
            kind = "other cells"
        classes[kind][0] += 1
        classes[kind][1] += milliwatts
        if kind == "registers":
            unit = units[unit_of(name)]
            unit[0] += 1
            unit[1] += milliwatts
            group = groups[group_of(name)]
            group["bits"] += 1
            group["mw"] += milliwatts
            if gate_of.get(name) is not None:
                group["gated"] += 1
                unit[2] += 1
                unit[3] += milliwatts
            output = activity.get(f"{name}.Q")
            clock_pin = activity.get(f"{name}.CLK")
            if output is None or clock_pin is None:
                fail(f"no activity for register {name}")
            group["toggles"] += output[0] / clock_rate * 2
            group["clocks"] += clock_pin[0] / clock_rate

    total = sum(milliwatts for count, milliwatts in classes.values())
    print(f"Level power {figures['power_mw']:.2f} mW (sign-off), instances sum to {total:.2f} mW; "
          f"clock power {figures.get('clock_power_mw', 0):.2f} mW, "
          f"mean clock insertion {figures.get('clock_latency_ns', 0):.3f} ns at the slow corner\n")
    print("=========================== ======= =========")
    print("Class                       Cells   Power mW")
    print("=========================== ======= =========")
    for kind in ("registers", "clock buffers", "clock gates", "SRAMs", "partitions", "other cells",
                 "fill, tie and antenna cells"):
        if kind in classes:
            count, milliwatts = classes[kind]
            print(f"{kind:<27} {count:>7} {milliwatts:>9.3f}")
    print("=========================== ======= =========\n")

    print("============================== ====== ======== ====== ========")
    print("Unit (registers)               Flops  Power mW Gated  Gated mW")
    print("============================== ====== ======== ====== ========")
    for name, (count, milliwatts, gated, gated_mw) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{name:<30} {count:>6} {milliwatts:>8.3f} {gated:>6} {gated_mw:>8.3f}")
    print("============================== ====== ======== ====== ========\n")

    ungated = [(name, group) for name, group in groups.items() if group["gated"] == 0]
    held = [(name, group) for name, group in ungated if group["toggles"] / group["bits"] < options.hold_below]
    print(f"Ungated flops {sum(group['bits'] for name, group in ungated)}, "
          f"{sum(group['mw'] for name, group in ungated):.3f} mW; of these, holding on most cycles "
          f"(under {options.hold_below} toggles a bit a cycle): {sum(group['bits'] for name, group in held)} flops, "
          f"{sum(group['mw'] for name, group in held):.3f} mW\n")
    print("============================================ ===== ======== ===== ========= =========")
    print("Register group                               Bits  Power mW Gated Toggles/c Clocks/c")
    print("============================================ ===== ======== ===== ========= =========")
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["mw"])[:options.groups]:
        bits = group["bits"]
        print(f"{name[:44]:<44} {bits:>5} {group['mw']:>8.3f} {group['gated']:>5} "
              f"{group['toggles'] / bits:>9.3f} {group['clocks'] / bits:>9.3f}")
    print("============================================ ===== ======== ===== ========= =========\n")

    print("============================ ====== ======== ======== ========")
    print("SRAM                         Port   Enabled  Written  Read")
    print("============================ ====== ======== ======== ========")
    for name, (cell, pins) in sorted(instances.items()):
        if not SRAM.match(cell):
            continue
        for port in ("A", "B"):
            values = []
            for pin in ("MEN", "WEN", "REN"):
                entry = activity.get(f"{name}.{port}_{pin}")
                if entry is None:
                    fail(f"no activity for {name}.{port}_{pin}")
                values.append(entry[1])
            print(f"{name[:28]:<28} {port:<6} {values[0]:>8.3f} {values[1]:>8.3f} {values[2]:>8.3f}")
    print("============================ ====== ======== ======== ========\n")
    print(f"Clock tree: {len(buffers)} buffers, {len(gates)} clock gates, "
          f"{sum(1 for gate in gate_of.values() if gate is not None)} of {len(gate_of)} registers behind a gate")


if __name__ == "__main__":
    main()
