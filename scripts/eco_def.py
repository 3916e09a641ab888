#!/usr/bin/env python3
"""DEF work of a metal-only ECO: splice routed nets into a design, and
compare the ECO's final DEF with its base net by net."""
import argparse
import re
import sys
import tomllib

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class DefError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section_bounds(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        raise DefError(f"no {name} section")
    return start, end


def entries(lines, name):
    """Name -> (first line, last line, text) of each statement in a section."""
    start, end = section_bounds(lines, name)
    found = {}
    index = start + 1
    while index < end:
        line = lines[index].strip()
        if not line:
            index += 1
            continue
        if not line.startswith("- "):
            raise DefError(f"{name} line {index + 1} not read: {line}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"{name} statement at line {first + 1} has no end")
        text = " ".join(part.strip() for part in lines[first:index + 1])
        key = text.split()[1]
        if key in found:
            raise DefError(f"{name} has {key} twice")
        found[key] = (first, index, text)
        index += 1
    return found


def net_pins(text):
    """Pins of a NETS statement, as a set of (instance, pin)."""
    head = text.split(" + ", 1)[0]
    return frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def net_paths(text):
    """Paths of a NETS statement's wiring, with '*' coordinates made whole."""
    wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", text, maxsplit=1)
    if len(wiring) == 1:
        return frozenset()
    body = wiring[1].rstrip(" ;")
    # Properties and the like after the wiring end it
    body = re.split(r" \+ (?!SHAPE|MASK)", body)[0]
    paths = set()
    for path in re.split(r"\s+NEW\s+", " " + body.strip()):
        tokens = path.split()
        if not tokens:
            continue
        x = y = None
        out = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "(" and tokens[position + 1].lstrip("-").isdigit() or token == "(" and tokens[position + 1] == "*":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if out and out[-1] == "RECT":
                    out.append("(" + " ".join(values) + ")")
                else:
                    x = int(values[0]) if values[0] != "*" else x
                    y = int(values[1]) if values[1] != "*" else y
                    out.append(f"({x} {y}" + (f" {values[2]}" if len(values) > 2 else "") + ")")
                position = close + 1
                continue
            out.append(token)
            position += 1
        paths.add(" ".join(out))
    return frozenset(paths)


def net_layers(text):
    layers = set()
    for path in net_paths(text):
        layers.add(path.split()[0])
    return layers


def rerouted_bound(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    bounds = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    if len(bounds) != 1 or not isinstance(bounds[0], int):
        raise DefError(f"{path} has no single bound on nets_rerouted")
    return bounds[0]


def parse_element(text):
    """One path of a net's wiring: its layer, points, via and patch."""
    tokens = text.split()
    element = {"text": text, "layer": tokens[0], "points": [], "via": None, "rect": None}
    position = 1
    while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE"):
        position += 2 if tokens[position] == "TAPERRULE" else 1
    x = y = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            element["points"].append((x, y))
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position)
            element["rect"] = [int(value) for value in tokens[position + 2:close]]
            position = close + 1
        else:
            element["via"] = token
            position += 1
    if not element["points"]:
        raise DefError(f"path without a point: {text}")
    return element


def element_boxes(element, widths, vias):
    """(layer, box) pairs of an element's metal; a via counts as a point on
    both of its layers, which the wires that it joins pass through."""
    boxes = []
    layer = element["layer"]
    half = widths.get(layer, 0) // 2
    points = element["points"]
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        boxes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    x, y = points[-1]
    if element["rect"]:
        a, b, c, d = element["rect"]
        boxes.append((layer, (x + a, y + b, x + c, y + d)))
    if element["via"]:
        if element["via"] not in vias:
            raise DefError(f"via {element['via']} has no layers in the trim file")
        for via_layer in vias[element["via"]]:
            boxes.append((via_layer, (x - 1, y - 1, x + 1, y + 1)))
    if len(points) == 1 and not element["rect"] and not element["via"]:
        boxes.append((layer, (x - half, y - half, x + half, y + half)))
    return boxes


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def read_trim_file(path):
    widths, vias, nets = {}, {}, {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "width" and len(words) == 3:
                widths[words[1]] = int(words[2])
            elif words[0] == "via" and len(words) == 4:
                vias[words[1]] = (words[2], words[3])
            elif words[0] == "net" and len(words) == 2:
                current = nets.setdefault(words[1], {"keep": [], "lift": []})
            elif words[0] in ("keep", "lift") and len(words) == 6 and current is not None:
                current[words[0]].append((words[1], tuple(int(value) for value in words[2:])))
            else:
                raise DefError(f"{path} line {number} not read: {line.strip()}")
    return widths, vias, nets


def trim_wiring(elements, pins, widths, vias):
    """Elements that still join the kept pins, or None where a kept one
    touches a pin that left the net."""
    boxes = [element_boxes(element, widths, vias) for element in elements]

    def meets(index, shapes):
        return any(layer == pin_layer and touch(box, pin_box)
                   for layer, box in boxes[index] for pin_layer, pin_box in shapes)

    anchored = {index for index in range(len(elements)) if meets(index, pins["keep"])}
    neighbours = {index: set() for index in range(len(elements))}
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if meets(first, boxes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    def prune(alive):
        changed = True
        while changed:
            changed = False
            for index in sorted(alive):
                if index in anchored or len(neighbours[index] & alive) > 1:
                    continue
                alive.discard(index)
                changed = True
        return alive

    alive = prune(set(range(len(elements))))
    if not any(meets(index, pins["lift"]) for index in alive):
        return [elements[index] for index in sorted(alive)], True
    # A pin that left lies on the way between pins that stay. The paths on
    # it go, and the router joins what is left.
    alive = prune({index for index in alive if not meets(index, pins["lift"])})
    return [elements[index] for index in sorted(alive)], False


def trim(args):
    lines = read_lines(args.design)
    widths, vias, nets = read_trim_file(args.pins)
    found = entries(lines, "NETS")
    replace = {}
    report = []
    partial = []
    for name, pins in nets.items():
        if name not in found:
            raise DefError(f"net {name} is not in {args.design}")
        first, last, _ = found[name]
        statement = lines[first:last + 1]
        start = next((index for index, line in enumerate(statement) if line.strip().startswith("+ ROUTED")), None)
        if start is None:
            raise DefError(f"net {name} has no wiring in {args.design}")
        wiring = " ".join(line.strip() for line in statement[start:]).rstrip(";").strip()
        elements = [parse_element(part) for part in re.split(r"\s+NEW\s+", wiring[len("+ ROUTED"):].strip())]
        kept, whole = trim_wiring(elements, pins, widths, vias)
        head = statement[:start]
        if head[-1].rstrip().endswith(";"):
            raise DefError(f"net {name} ends before its wiring")
        if not whole:
            partial.append(name)
        if kept:
            body = [f"      + ROUTED {kept[0]['text']}"] + [f"      NEW {element['text']}" for element in kept[1:]]
            body[-1] += " ;"
        else:
            head = head[:-1] + [head[-1].rstrip() + " ;"]
            body = []
        report.append(f"{'trimmed' if whole else 'cut, to be joined'} {name}: "
                      f"{len(elements) - len(kept)} of {len(elements)} paths removed")
        replace[first] = (last, head + body)
    out = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(lines[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    for line in report:
        print(line)
    print(f"trim: {len(nets)} nets in {args.out}, {len(partial)} of them left for the router to join")


def splice(args):
    base = read_lines(args.design)
    routed = read_lines(args.routed)
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise DefError(f"{args.nets} lists no net")
    base_nets = entries(base, "NETS")
    routed_nets = entries(routed, "NETS")
    replace = {}
    for name in names:
        if name not in base_nets:
            raise DefError(f"net {name} is not in {args.design}")
        if name not in routed_nets:
            raise DefError(f"net {name} was not routed in {args.routed}")
        if net_pins(base_nets[name][2]) != net_pins(routed_nets[name][2]):
            raise DefError(f"net {name} has other pins in {args.routed}")
        first, last, _ = routed_nets[name]
        replace[base_nets[name][0]] = (base_nets[name][1], routed[first:last + 1])
    out = []
    index = 0
    while index < len(base):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(names)} nets from {args.routed} into {args.out}")


def compare(args):
    base = read_lines(args.base)
    eco = read_lines(args.eco)
    with open(args.nets) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    faults = []
    lines = []

    # Cells, pins and supply wiring stay exactly as they were
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before = {key: value[2] for key, value in entries(base, name).items()}
        after = {key: value[2] for key, value in entries(eco, name).items()}
        differ = sorted(key for key in before.keys() | after.keys() if before.get(key) != after.get(key))
        lines.append(f"{name.lower()}: {len(before)} in the base, {len(differ)} changed")
        faults += [f"{name.lower()} {key} changed" for key in differ[:20]]

    before = entries(base, "NETS")
    after = entries(eco, "NETS")
    changed = set()
    layers = set()
    for name in before.keys() | after.keys():
        if name not in before or name not in after:
            changed.add(name)
        else:
            old, new = before[name][2], after[name][2]
            if net_pins(old) != net_pins(new) or net_paths(old) != net_paths(new):
                changed.add(name)
        if name in changed and name in after:
            layers |= net_layers(after[name][2])
    unlisted = sorted(changed - touched)
    unchanged = sorted(touched - changed)
    lines.append(f"nets: {len(before)} in the base, {len(after)} now, {len(changed)} changed, {len(touched)} listed")
    lines.append(f"wiring of the changed nets starts on {' '.join(sorted(layers)) or 'no layer'}")
    faults += [f"net {name} changed but is not listed" for name in unlisted]
    for name in unchanged:
        lines.append(f"note: listed net {name} came out as it was")
    if args.config:
        bound = rerouted_bound(args.config)
        lines.append(f"bound on rerouted nets in {args.config}: {bound}")
        if bound != len(touched):
            faults.append(f"{args.config} bounds the rerouted nets at {bound}, and the edit touches {len(touched)}")
    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"eco nets: FAIL ({len(faults)} faults)")
        return 1
    print(f"eco nets: PASS, {len(changed)} changed, all on the list")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="put the routed nets' wiring into the design")
    command.add_argument("--design", required=True, help="DEF with the edit, the changed nets unrouted")
    command.add_argument("--routed", required=True, help="DEF of the session that routed them")
    command.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    command.add_argument("--out", required=True)
    command = commands.add_parser("trim", help="cut the branches to pins that left a net")
    command.add_argument("--design", required=True, help="DEF with the edit")
    command.add_argument("--pins", required=True, help="file of layer widths, via layers and each net's pins")
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="every changed net is listed, and nothing else changed")
    command.add_argument("--base", required=True)
    command.add_argument("--eco", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--config", help="sign-off configuration whose bound on nets_rerouted the list must meet")
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args)
            return 0
        if args.command == "trim":
            trim(args)
            return 0
        return compare(args)
    except (DefError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"eco_def: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
