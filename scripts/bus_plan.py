#!/usr/bin/env python3
"""Routed length, layers, repeaters, stations and flat slack of each long bus."""
# Each bus is traced in the top's routed DEF from its launching registers (or
# a partition's output pins) through repeaters to the next register or
# partition pin. Only the generated blocks of the document are replaced.
import argparse
import re
import sys

from doc_tables import InputError, read_flat_report, read_ports, replace_blocks, rst_table

# Name, sources, partition output pins, register stages (label, instance pattern)
BUSES = [
    ("fragment bus",
     [r"u_distributor\.frag_(valid|data|last)", r"u_fragment_station\."], [],
     [("source", r"(u_distributor)\.frag_(valid|data|last)"), ("station", r"(u_fragment_station)\.")]),
    ("ack dispatch",
     [r"u_ack_receiver\.dispatch_", r"u_ack_station\."], [],
     [("source", r"(u_ack_receiver)\.dispatch_"), ("station", r"(u_ack_station)\.")]),
    ("credit returns",
     [r"u_credit_station\d*\."], [r"credit_(valid|count)"],
     [("station", r"(u_credit_station\d)\.")]),
    ("register bus out",
     [r"u_ring_node\.reg_(valid|write|addr|wdata)", r"u_register_station\."], [],
     [("source", r"(u_ring_node)\.reg_(valid|write|addr|wdata)"), ("station", r"(u_register_station)\.")]),
    ("register bus back",
     [r"u_answer_station\d*\."], [r"reg_(rvalid|rdata)"],
     [("station", r"(u_answer_station\d)\.")]),
    ("core reset",
     [r"channel_rst_n"], [],
     [("synchronizer", r"(u_core_reset_sync)\."), ("partition register", r"(channel_rst_n\[\d\])")]),
]
# Registers whose asynchronous reset is part of a bus: the bus also starts at
# the gate that drives them through repeaters, the synchronizer's output gate.
RESET_CAPTURES = {"core reset": (r"channel_rst_n\[\d\]", "RESET_B")}
PLANNED_LAYERS = "Metal3, Metal5, drops on Metal4"
PLANNED_SEGMENT = 2500.0
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"sg13g2_s?df")
OUTPUT_PINS = ("Q", "X", "Y")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        raise InputError(f"{path}: no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    masters = {}
    places = {}
    orients = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        name = unescape(match.group(1))
        masters[name] = match.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            places[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
            orients[name] = place.group(3)
    pin_ways = {}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if pins:
        for match in re.finditer(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", pins.group(1), re.M):
            pin_ways[unescape(match.group(1))] = match.group(2)

    pin_net = {}
    net_pins = {}
    net_layers = {}
    net_box = {}
    for block in nets.group(1).split("\n    - ")[1:]:
        head, _, routing = block.partition("+ ROUTED")
        name = unescape(head.split()[0])
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        net_pins[name] = connections
        for connection in connections:
            pin_net[connection] = name
        lengths = {}
        box = [None, None, None, None]
        for segment in re.split(r"\bNEW\b", routing):
            words = segment.split()
            if not words or "RECT" in words:
                continue
            layer = words[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
                for index, value in ((0, x), (1, y)):
                    if box[index] is None or value / scale < box[index]:
                        box[index] = value / scale
                    if box[index + 2] is None or value / scale > box[index + 2]:
                        box[index + 2] = value / scale
        net_layers[name] = lengths
        net_box[name] = box
    return {"masters": masters, "places": places, "orients": orients, "pin_ways": pin_ways, "pin_net": pin_net,
            "net_pins": net_pins, "net_layers": net_layers, "net_box": net_box}


def follow(layout, start):
    seen = set()
    queue = list(start)
    repeaters = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout["net_pins"].get(net, []):
            if inst != "PIN" and REPEATER.match(layout["masters"].get(inst, "")) and pin not in OUTPUT_PINS:
                repeaters.add(inst)
                for out in OUTPUT_PINS:
                    following = layout["pin_net"].get((inst, out))
                    if following:
                        queue.append(following)
    return seen, repeaters


def reset_gates(layout, pattern, pin):
    gates = set()
    for inst in layout["masters"]:
        if not re.fullmatch(pattern + r"\S*", inst) or (inst, pin) not in layout["pin_net"]:
            continue
        net = layout["pin_net"][(inst, pin)]
        for _ in range(200):
            drivers = [(other, out) for other, out in layout["net_pins"][net] if out in OUTPUT_PINS]
            if len(drivers) != 1:
                raise InputError(f"net {net} to {inst}/{pin} has {len(drivers)} drivers")
            driver = drivers[0][0]
            if not REPEATER.match(layout["masters"].get(driver, "")):
                gates.add(driver)
                break
            net = layout["pin_net"][(driver, "A")]
        else:
            raise InputError(f"no gate found before {inst}/{pin}")
    if not gates:
        raise InputError(f"no {pin} pin of a register that matches {pattern}")
    return gates


def trace(layout, sources, block_pins, gates=()):
    start = {layout["pin_net"][(gate, pin)] for gate in gates for pin in OUTPUT_PINS if (gate, pin) in layout["pin_net"]}
    for (inst, pin), net in layout["pin_net"].items():
        if inst == "PIN":
            continue
        master = layout["masters"].get(inst, "")
        if pin in OUTPUT_PINS and any(re.match(p, inst) for p in sources):
            start.add(net)
        if master == "rudp_channel" and any(re.fullmatch(p + r"(\[\d+\])?", pin) for p in block_pins):
            start.add(net)
    return follow(layout, start)


def read_lef_pins(path):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", open(path).read(), re.S | re.M):
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        signal = "USE POWER" not in body and "USE GROUND" not in body
        if signal and rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise InputError(f"{path}: no signal pin")
    return pins


def locate(layout, block_pins, inst, pin):
    if inst not in layout["places"]:
        raise InputError(f"instance {inst} is not placed")
    x, y = layout["places"][inst]
    if layout["masters"].get(inst) != "rudp_channel":
        return x, y
    if layout["orients"].get(inst) != "N":
        raise InputError(f"partition {inst} is not in orientation N")
    if pin not in block_pins:
        raise InputError(f"partition pin {pin} is not in the abstract")
    return x + block_pins[pin][0], y + block_pins[pin][1]


def longest_segment(layout, block_pins, bus_nets, stages, outputs, gates):
    launches = {}
    for (inst, pin), net in layout["pin_net"].items():
        if inst == "PIN" or net not in bus_nets:
            continue
        if pin in OUTPUT_PINS and inst in gates:
            launches.setdefault(f"{inst} ({layout['masters'][inst]})", []).append((net, locate(layout, block_pins, inst, pin)))
        if pin in OUTPUT_PINS:
            for _, pattern in stages:
                match = re.match(pattern, inst)
                if match:
                    launches.setdefault(match.group(1), []).append((net, locate(layout, block_pins, inst, pin)))
        if layout["masters"].get(inst) == "rudp_channel" and any(re.fullmatch(p + r"(\[\d+\])?", pin) for p in outputs):
            launches.setdefault(inst, []).append((net, locate(layout, block_pins, inst, pin)))
    if not launches:
        raise InputError("no launching register or pin on the bus")
    longest = ("-", "-", 0.0)
    for name, starts in launches.items():
        x = sum(place[0] for _, place in starts) / len(starts)
        y = sum(place[1] for _, place in starts) / len(starts)
        nets, _ = follow(layout, [net for net, _ in starts])
        for net in nets:
            for inst, pin in layout["net_pins"][net]:
                if inst == "PIN" or pin in OUTPUT_PINS or REPEATER.match(layout["masters"].get(inst, "")):
                    continue
                if layout["masters"].get(inst, "").startswith("sg13g2_antenna"):
                    continue
                sink_x, sink_y = locate(layout, block_pins, inst, pin)
                length = abs(sink_x - x) + abs(sink_y - y)
                if length > longest[2]:
                    longest = (name, f"{inst}/{pin}" if layout["masters"].get(inst) == "rudp_channel" else inst, length)
    return longest


def stations(layout, stages):
    rows = []
    for label, pattern in stages:
        groups = {}
        for inst, master in layout["masters"].items():
            match = re.match(pattern, inst)
            if match and REGISTER.match(master):
                if inst not in layout["places"]:
                    raise InputError(f"register {inst} is not placed")
                groups.setdefault(match.group(1), []).append(layout["places"][inst])
        if not groups:
            raise InputError(f"no register matches {pattern}")
        for name in sorted(groups):
            places = groups[name]
            rows.append((label, name, len(places), sum(p[0] for p in places) / len(places),
                         sum(p[1] for p in places) / len(places)))
    return rows


def check_block_pins(lef_path, rtl_path):
    lef = open(lef_path).read()
    lef_pins = set()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", lef, re.S | re.M):
        if "USE POWER" not in body and "USE GROUND" not in body:
            lef_pins.add(name)
    if not lef_pins:
        raise InputError(f"{lef_path}: no signal pin")
    ports = {bit for port in read_ports(rtl_path, "rudp_channel") for bit in port[3]}
    extra = sorted(lef_pins - ports)
    if extra:
        raise InputError(f"{lef_path}: pin {extra[0]} is not a port of rudp_channel in {rtl_path}"
                         f" ({len(extra)} such pins)")
    missing = sorted(ports - lef_pins)
    if missing:
        raise InputError(f"{lef_path}: port {missing[0]} of rudp_channel has no pin ({len(missing)} such ports)")
    return len(lef_pins)


def check_feedthroughs(block_def):
    layout = read_def(block_def)
    if not layout["pin_ways"]:
        raise InputError(f"{block_def}: no PINS section")
    outputs = {}
    for net, connections in layout["net_pins"].items():
        for inst, pin in connections:
            if inst == "PIN" and layout["pin_ways"].get(pin) == "OUTPUT":
                outputs[net] = pin
    for net, connections in layout["net_pins"].items():
        for inst, pin in connections:
            if inst == "PIN" and layout["pin_ways"].get(pin) == "INPUT":
                reached, _ = follow(layout, [net])
                joined = [outputs[other] for other in reached if other in outputs]
                if joined:
                    raise InputError(f"{block_def}: feedthrough from pin {pin} to pin {joined[0]}")


def segment_text(segments):
    long = [f"the {name} ({length / 1000:.2f} mm from ``{launch}`` to ``{sink}``)"
            for name, (launch, sink, length) in segments if length > PLANNED_SEGMENT]
    if not long:
        return f"Every register-to-register segment is within the planned {PLANNED_SEGMENT / 1000:.1f} mm."
    return (f"Segments longer than the planned {PLANNED_SEGMENT / 1000:.1f} mm: "
            + ", ".join(long[:-1]) + (" and " if len(long) > 1 else "") + long[-1] + ".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="top_def", required=True, help="the top's routed DEF")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--rtl", required=True, help="the partition's RTL")
    parser.add_argument("--setup-report", required=True, help="flat, func, slow corner")
    parser.add_argument("--hold-report", required=True, help="flat, func, fast corner")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    errors = []
    def attempt(step, *arguments):
        try:
            return step(*arguments)
        except (InputError, OSError) as error:
            errors.append(str(error))

    reports = {side: attempt(read_flat_report, path, None, "func", corner, "bus")
               for side, path, corner in (("setup", args.setup_report, "slow"), ("hold", args.hold_report, "fast"))}
    slack = {}
    for name, *_ in BUSES:
        for side, report in reports.items():
            if report:
                entry = report["tables"]["bus"].get((name, side))
                if entry is None:
                    errors.append(f"{report['path']}: no {side} line for bus {name}")
                else:
                    slack[(name, side)] = entry
    block_pins = attempt(check_block_pins, args.block_lef, args.rtl)
    attempt(check_feedthroughs, args.block_def)
    layout = attempt(read_def, args.top_def)
    lef_pins = attempt(read_lef_pins, args.block_lef)

    bus_rows = []
    repeater_rows = []
    station_rows = []
    segments = []
    if layout:
        for name, sources, outputs, stages in BUSES:
            gates = attempt(reset_gates, layout, *RESET_CAPTURES[name]) or set() if name in RESET_CAPTURES else set()
            nets, repeaters = trace(layout, sources, outputs, gates)
            if not nets:
                errors.append(f"bus {name}: no net found")
                continue
            layers = {}
            xs = []
            for net in nets:
                for layer, length in layout["net_layers"][net].items():
                    layers[layer] = layers.get(layer, 0.0) + length
                if layout["net_box"][net][0] is not None:
                    xs += [layout["net_box"][net][0], layout["net_box"][net][2]]
            if not layers:
                errors.append(f"bus {name}: its nets are not routed")
                continue
            total = sum(layers.values())
            shares = ", ".join(f"{layer} {100 * length / total:.0f}%"
                               for layer, length in sorted(layers.items(), key=lambda item: -item[1])
                               if length / total >= 0.05)
            segment = attempt(longest_segment, layout, lef_pins or {}, nets, stages, outputs, gates) or ("-", "-", 0.0)
            segments.append((name, segment))
            registers = attempt(stations, layout, stages) or []
            station_rows += [[name, label, f"``{inst}``", str(count), f"{x:.0f}", f"{y:.0f}"]
                             for label, inst, count, x, y in registers]
            stage_count = sum(1 for row in registers if row[0] == "station")
            bus_rows.append([name, str(len(nets)), f"{max(xs) - min(xs):.0f}", f"{segment[2]:.0f}",
                             f"{total / 1000:.1f}", PLANNED_LAYERS, shares, str(stage_count)])
            counts = {}
            for inst in repeaters:
                counts[layout["masters"][inst]] = counts.get(layout["masters"][inst], 0) + 1
            kinds = ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))
            repeater_rows.append([name, str(len(repeaters)), kinds or "none"])
    if errors:
        sys.exit("\n".join(f"bus_plan: {error}" for error in errors))

    slack_rows = []
    for name, *_ in BUSES:
        for side in ("setup", "hold"):
            value, where = slack[(name, side)]
            start, _, end = where.partition(" to ")
            slack_rows.append([name, side, f"{value:+.3f}", f"``{start}``", f"``{end}``"])
    blocks = {
        "source": (f"Tables generated by ``make docs-update`` (scripts/bus_plan.py) from run {args.run}: "
                   f"the routed top {args.top_def}, the partition's abstract {args.block_lef} and routed "
                   f"layout {args.block_def}, and the flat timing reports {args.setup_report} (setup) "
                   f"and {args.hold_report} (hold)."),
        "buses": rst_table(["Bus", "Nets", "Span um", "Longest segment um", "Wire mm", "Planned layers",
                            "Routed layers (5% and more)", "Stations"], bus_rows),
        "segments": segment_text(segments),
        "repeaters": rst_table(["Bus", "Repeaters", "Cell masters"], repeater_rows),
        "stations": rst_table(["Bus", "Stage", "Instance", "Registers", "x um", "y um"], station_rows),
        "slack": rst_table(["Bus", "Check", "Slack ns", "Start point", "End point"], slack_rows),
        "feedthroughs": (f"The partition's abstract has {block_pins} signal pins, each of them a port of "
                         f"``rudp_channel`` in its RTL, and no input pin of its routed layout reaches an "
                         f"output pin through wire or repeaters alone, so it has no feedthrough."),
    }
    try:
        replace_blocks(args.doc, blocks)
    except (InputError, OSError) as error:
        sys.exit(f"bus_plan: {error}")
    print(f"bus_plan: {args.doc} written from run {args.run}")


if __name__ == "__main__":
    main()
