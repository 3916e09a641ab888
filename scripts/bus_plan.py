#!/usr/bin/env python3
"""Routed length, layers and flat slack of each long bus of the top."""
# Each bus is traced in the top's routed DEF from its launching registers (or
# a partition's output pins) through repeaters to the next register or
# partition pin. Its worst flat slack is read from make flat-timing's summary.
import argparse
import re
import sys

BUSES = [
    ("fragment bus", 1,
     [r"u_distributor\.frag_(valid|data|last)", r"u_fragment_station\."], []),
    ("acknowledgment dispatch", 1,
     [r"u_ack_receiver\.dispatch_", r"u_ack_station\."], []),
    ("credit returns", 1,
     [r"u_credit_station\d*\."], [r"credit_(valid|count)"]),
    ("register bus out", 1,
     [r"u_ring_node\.reg_(valid|write|addr|wdata)", r"u_register_station\."], []),
    ("register bus back", 1,
     [r"u_answer_station\d*\."], [r"reg_(rvalid|rdata)"]),
    ("core reset", 0,
     [r"channel_rst_n"], []),
]
SUMMARY_NAMES = {
    "acknowledgment dispatch": "ack dispatch",
}
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = ("Q", "X", "Y")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        raise CheckError(f"{path}: no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    masters = {unescape(m.group(1)): m.group(2)
               for m in re.finditer(r"^\s*- (\S+) (\S+)", components.group(1), re.M)}

    pin_net = {}
    net_pins = {}
    net_layers = {}
    net_box = {}
    for block in nets.group(1).split("\n    - ")[1:]:
        head, _, routing = block.partition("+ ROUTED")
        name = unescape(head.split()[0])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        net_pins[name] = pins
        for pin in pins:
            pin_net[pin] = name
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
    return masters, pin_net, net_pins, net_layers, net_box


def trace(masters, pin_net, net_pins, sources, block_pins):
    start = set()
    for (inst, pin), net in pin_net.items():
        if inst == "PIN":
            continue
        master = masters.get(inst, "")
        if pin in OUTPUT_PINS and any(re.match(p, inst) for p in sources):
            start.add(net)
        if master == "rudp_channel" and any(re.fullmatch(p + r"(\[\d+\])?", pin) for p in block_pins):
            start.add(net)
    seen = set()
    queue = list(start)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in net_pins.get(net, []):
            if inst != "PIN" and REPEATER.match(masters.get(inst, "")) and pin not in OUTPUT_PINS:
                for out in OUTPUT_PINS:
                    following = pin_net.get((inst, out))
                    if following:
                        queue.append(following)
    return seen


def read_slack(path):
    slack = {}
    for line in open(path):
        match = re.match(r"(\S.*?)\s{2,}(-?\d+\.\d+)\s+(-?\d+\.\d+)\s", line)
        if match:
            slack[match.group(1).strip()] = (float(match.group(2)), float(match.group(3)))
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("flat_summary")
    args = parser.parse_args()
    try:
        masters, pin_net, net_pins, net_layers, net_box = read_def(args.def_file)
        slack = read_slack(args.flat_summary)
        rows = []
        for name, stations, sources, block_pins in BUSES:
            nets = trace(masters, pin_net, net_pins, sources, block_pins)
            if not nets:
                raise CheckError(f"bus {name}: no net found")
            layers = {}
            xs = []
            for net in nets:
                for layer, length in net_layers[net].items():
                    layers[layer] = layers.get(layer, 0.0) + length
                if net_box[net][0] is not None:
                    xs += [net_box[net][0], net_box[net][2]]
            if not layers:
                raise CheckError(f"bus {name}: its nets are not routed")
            key = SUMMARY_NAMES.get(name, name)
            if key not in slack:
                raise CheckError(f"bus {name}: no flat slack line in {args.flat_summary}")
            total = sum(layers.values())
            shares = ", ".join(f"{layer} {100 * length / total:.0f}%"
                               for layer, length in sorted(layers.items(), key=lambda item: -item[1])
                               if length / total >= 0.05)
            rows.append((name, len(nets), max(xs) - min(xs), total / 1000, shares, stations,
                         slack[key][0], slack[key][1]))
    except (CheckError, OSError) as error:
        sys.exit(f"bus_plan: {error}")

    header = ("Bus", "Nets", "Span um", "Wire mm", "Layers (5% and more)", "Stations", "Setup ns", "Hold ns")
    widths = [max(len(str(row[i])) if not isinstance(row[i], float) else 8 for row in rows + [header])
              for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        cells = [row[0], str(row[1]), f"{row[2]:.0f}", f"{row[3]:.1f}", row[4], str(row[5]),
                 f"{row[6]:+.3f}", f"{row[7]:+.3f}"]
        print(" ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)))
    print(rule)


if __name__ == "__main__":
    main()
