#!/usr/bin/env python3
"""Count other nets' Metal2 over the pins of the spare and revision cells in a routed DEF."""
import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import read_settings

SPARE = re.compile(r"^spare_c(\d\d)_([a-z0-9]+)_(\d+)$")
PIN_LAYER = "Metal1"
COVER_LAYER = "Metal2"
BIN = 10000
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_lefs(paths):
    """Routing layers' default widths, vias as {layer: rects}, and the pins of every macro with their Metal1 rects."""
    widths, vias, masters = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            lines = [line.split("#")[0].replace(";", " ; ").split() for line in handle]
        block = pin = shape_layer = None
        layer_type = width = None
        for words in lines:
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = (key, words[0])
                elif key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = (key, words[1])
                    layer_type = width = None
                    if key == "VIA":
                        vias[words[1]] = {}
                    elif key == "MACRO":
                        masters[words[1]] = {"size": (0.0, 0.0), "pins": {}}
                continue
            kind, name = block
            if key == "END" and words[1:2] == [name]:
                if kind == "LAYER" and layer_type == "ROUTING" and width is not None:
                    widths[name] = width
                block = None
                continue
            if kind == "LAYER":
                if key == "TYPE":
                    layer_type = words[1]
                elif key == "WIDTH" and len(words) == 3:
                    width = float(words[1])
            elif kind == "VIA":
                if key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    vias[name].setdefault(shape_layer, []).append(tuple(float(value) for value in words[1:5]))
            elif kind == "MACRO":
                macro = masters[name]
                if key == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and pin is None:
                    pin = words[1]
                    macro["pins"][pin] = {"use": "SIGNAL", "direction": "INPUT", "rects": []}
                elif pin and key == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin and key == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and key == "LAYER":
                    shape_layer = words[1]
                elif pin and key == "RECT" and shape_layer == PIN_LAYER:
                    macro["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
                elif pin and key == "END" and words[1:2] == [pin]:
                    pin = None
    return widths, vias, masters


def place(rect, component, size):
    """A macro's rect where the component stands, in DEF units."""
    width, height = size
    x1, y1, x2, y2 = rect
    orient = component["orient"]
    points = []
    for x, y in ((x1, y1), (x2, y2)):
        points.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FE": (height - y, width - x), "FW": (y, x),
        }[orient])
    (ax, ay), (bx, by) = points
    units = component["units"]
    return (component["x"] + round(min(ax, bx) * units), component["y"] + round(min(ay, by) * units),
            component["x"] + round(max(ax, bx) * units), component["y"] + round(max(ay, by) * units))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def def_vias(text, units, lef_vias):
    """Rects of each via by layer, in DEF units, from the LEF and the DEF's own VIAS."""
    vias = {name: {layer: [tuple(round(value * units) for value in rect) for rect in rects]
                   for layer, rects in layers.items()} for name, layers in lef_vias.items()}
    body = section(text, "VIAS") or ""
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        joined = " ".join(words)
        layers = {}
        for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined):
            x1, y1, x2, y2 = map(int, values)
            layers.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)"
                         r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", joined)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", joined)
            if rowcol:
                rows, columns = map(int, rowcol.groups())
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", joined)
            ox, oy = map(int, origin.groups()) if origin else (0, 0)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", joined)
            shifts = list(map(int, offset.groups())) if offset else [0, 0, 0, 0]
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
            for layer, ex, ey, dx, dy in ((bottom, int(bx), int(by), shifts[0], shifts[1]),
                                          (top, int(tx), int(ty), shifts[2], shifts[3])):
                layers.setdefault(layer, []).append((round(ox + dx - half_x - ex), round(oy + dy - half_y - ey),
                                                     round(ox + dx + half_x + ex), round(oy + dy + half_y + ey)))
        if not layers:
            sys.exit(f"check_spare_access: via {name} not read")
        vias[name] = layers
    return vias


def turn(rect, orient):
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient])
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def wiring(words, start, widths, rules, vias, special):
    """Metal2 rects of one net's routing, from the word after ROUTED (or FIXED, COVER) on."""
    rects = []
    layer = width = last = None
    virtual = False
    index = start
    while index < len(words):
        word = words[index]
        if word == "+":
            if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE"):
                index += 3
                continue
            if index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                word = "NEW"
                index += 1
            else:
                break
        if word == "NEW" or index == start:
            if word == "NEW":
                index += 1
            layer = words[index]
            index += 1
            width = rules.get(layer, widths.get(layer, 0))
            if special:
                width = int(words[index])
                index += 1
            last = None
            continue
        if word in ("TAPER",):
            width = widths.get(layer, 0)
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "VIRTUAL":
            virtual = True
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if last is not None and not virtual and layer == COVER_LAYER:
                (ax, ay, ae), (bx, by, be) = sorted([last, point])
                half = width // 2
                if ay == by:
                    rects.append((ax - ae, ay - half, bx + be, by + half))
                else:
                    rects.append((ax - half, ay - ae, bx + half, by + be))
            virtual = False
            last = point
            index = close + 1
            continue
        if word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            if layer == COVER_LAYER and last is not None:
                rects.append((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            index += 7
            continue
        if word == ";":
            break
        via = vias.get(word)
        if via is None:
            sys.exit(f"check_spare_access: routing word {word} not read")
        orient = "N"
        if index + 1 < len(words) and words[index + 1] in ORIENTS:
            orient = words[index + 1]
            index += 1
        if last is not None:
            for rect in via.get(COVER_LAYER, []):
                x1, y1, x2, y2 = turn(rect, orient)
                rects.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            layers = [name for name in via if name != layer and name in widths]
            if layers and layer in via:
                layer = layers[0]
                width = rules.get(layer, widths.get(layer, 0))
        index += 1
    return rects


def read_def(path, widths, lef_vias):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"check_spare_access: {path} has no UNITS")
    units = int(match.group(1))
    default_widths = {layer: round(value * units) for layer, value in widths.items()}
    vias = def_vias(text, units, lef_vias)

    rules = {}
    for statement in (section(text, "NONDEFAULTRULES") or "").split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            rules[words[1]] = {layer: int(width) for layer, width in
                               re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", " ".join(words))}

    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        sys.exit(f"check_spare_access: {path} has no COMPONENTS")
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                components[words[1].replace("\\", "")] = {
                    "master": words[2], "x": int(words[index + 2]), "y": int(words[index + 3]),
                    "orient": words[index + 5], "units": units}

    blockages = re.findall(r"^\s*- LAYER (\S+).*$", section(text, "BLOCKAGES") or "", re.M)

    nets, shapes = {}, []
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        body = section(text, name)
        if body is None:
            if not special:
                sys.exit(f"check_spare_access: {path} has no NETS")
            continue
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1].replace("\\", "")
            head = words[:words.index("+")] if "+" in words else words
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(head)):
                nets[(inst.replace("\\", ""), pin)] = net
            rule = {}
            if "NONDEFAULTRULE" in words:
                rule = rules.get(words[words.index("NONDEFAULTRULE") + 1], {})
            for index, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER") and words[index - 1] == "+":
                    for rect in wiring(words, index + 1, default_widths, rule, vias, special):
                        shapes.append((net, rect))
                    break
    return components, nets, shapes, blockages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings, for its revision unit")
    parser.add_argument("--level", default="", help="name printed with the result")
    parser.add_argument("--used", help="spare cells that a metal change took into use, one name a line, "
                        "which are no longer spares")
    args = parser.parse_args()
    for path in [args.def_file, args.settings] + args.lef + ([args.used] if args.used else []):
        if not os.path.isfile(path):
            sys.exit(f"check_spare_access: {path} is missing")
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip()}
    revision_unit = read_settings(args.settings).get("revision_unit", "")

    widths, lef_vias, masters = read_lefs(args.lef)
    components, nets, shapes, blockages = read_def(args.def_file, widths, lef_vias)

    missing = sorted(used - set(components))
    if missing:
        sys.exit(f"check_spare_access: spare cell {missing[0]}, which the change uses, is not in the layout")
    pins = []
    cells = {"spare": 0, "tie": 0, "revision": 0}
    for name, component in components.items():
        spare = SPARE.match(name)
        revision = revision_unit and name.startswith(revision_unit + ".")
        if not (spare or revision) or name in used:
            continue
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"check_spare_access: no LEF for {component['master']} of {name}")
        kind = "revision" if revision else ("tie" if spare.group(2) == "tie" else "spare")
        cells[kind] += 1
        for pin, data in master["pins"].items():
            if data["use"] in ("POWER", "GROUND") or data["direction"] not in ("INPUT", "OUTPUT"):
                continue
            if not data["rects"]:
                sys.exit(f"check_spare_access: pin {pin} of {component['master']} has no {PIN_LAYER} shape")
            for rect in data["rects"]:
                pins.append((name, pin, kind, nets.get((name, pin)), place(rect, component, master["size"])))
    if not pins:
        sys.exit("check_spare_access: no spare or revision cell found")

    grid = defaultdict(list)
    for entry in pins:
        x1, y1, x2, y2 = entry[4]
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                grid[(bx, by)].append(entry)

    covered = {}
    for net, (x1, y1, x2, y2) in shapes:
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                for name, pin, kind, own, (px1, py1, px2, py2) in grid.get((bx, by), ()):
                    if net == own or x2 <= px1 or x1 >= px2 or y2 <= py1 or y1 >= py2:
                        continue
                    units = components[name]["units"]
                    spot = ((max(x1, px1) + min(x2, px2)) / 2 / units, (max(y1, py1) + min(y2, py2)) / 2 / units)
                    covered.setdefault((name, pin), (kind, own, net, spot))

    for (name, pin), (kind, own, net, spot) in sorted(covered.items()):
        print(f"COVERED {kind} pin {name}/{pin} ({own or 'open'}) under {COVER_LAYER} of {net} "
              f"at ({spot[0]:.2f}, {spot[1]:.2f}) um")
    for layer in blockages:
        print(f"OBSTRUCTION on {layer} left in the layout")

    checked = len({(name, pin) for name, pin, *_ in pins})
    by_kind = defaultdict(set)
    for (name, pin), (kind, *_) in covered.items():
        by_kind[kind].add(name)
    level = f" {args.level}" if args.level else ""
    print(f"check_spare_access{level}: {checked} pins of {sum(cells.values())} cells "
          f"({cells['spare']} spare, {cells['tie']} tie, {cells['revision']} revision), "
          f"{len(covered)} pins of {sum(len(names) for names in by_kind.values())} cells under other nets' {COVER_LAYER} "
          f"({len(by_kind['spare'])} spare, {len(by_kind['tie'])} tie, {len(by_kind['revision'])} revision), "
          f"{len(blockages)} routing obstructions"
          + (f", {len(used)} cells left out as in use by the change" if used else ""))
    sys.exit(1 if covered or blockages else 0)


if __name__ == "__main__":
    main()
