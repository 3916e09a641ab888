#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys

PLAN_LAYERS = {"partition": ("Metal1", "TopMetal1"), "top": ("Metal1", "TopMetal2")}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SRAM_PREFIX = "RM_IHPSG13_"
RETRANSMIT_WORDS = 1024
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
SPARE = re.compile(r"^spare_c(\d\d)_([a-z0-9]+)_(\d+)$")
SPARE_TIE_NET = re.compile(r"^(spare_c(\d\d)_tie_\d+)_net$")
SPARE_SPAN_UM = 50.0
REVISION_BITS = 8
RING_UNIT = "u_ring_node"


def read_settings(path):
    """Values of the 'set' lines, a braced list as a list of words even over several lines.
    A sourced file is read where it is sourced, from the folder that the flow runs in."""
    settings = {}
    with open(path) as handle:
        lines = iter(handle.read().splitlines())
    for line in lines:
        sourced = re.match(r"\s*source\s+(\S+)\s*$", line)
        if sourced:
            settings.update(read_settings(sourced.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{"):
            while value.count("{") > value.count("}"):
                value += " " + next(lines).split("#")[0].strip()
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
                elif name and words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
    return masters


def statements(text, section):
    """The ';'-ended statements of one DEF section, as word lists."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.split() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    design["rows"] = rows
    design["tracks"] = {(layer, axis): float(step) / units
                        for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", text, re.M)}

    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "placed": False, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = True
                entry["status"] = word
                entry["x"] = float(words[index + 2]) / units
                entry["y"] = float(words[index + 3]) / units
                entry["orient"] = words[index + 5]
        components[words[1].replace("\\", "")] = entry
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        entry = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layers": []}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
            if word in ("PLACED", "FIXED"):
                entry["x"] = float(words[index + 2]) / units
                entry["y"] = float(words[index + 3]) / units
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
        pins[words[1].replace("\\", "")] = entry
    design["pins"] = pins

    nets = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        # Terms come before the first option, and routed points after it
        head = words[:words.index("+")] if "+" in words else words
        terms = re.findall(r"\( (\S+) (\S+) \)", " ".join(head))
        nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in terms]
    design["nets"] = nets

    wires = []
    for words in statements(text, "SPECIALNETS"):
        joined = " ".join(words)
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", joined):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wires.append((words[1], layer, float(width) / units, float(x1) / units, float(y1) / units,
                          float(x2) / units, float(y2) / units))
    design["special_wires"] = wires
    return design


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.misses.append(message)


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component.get("orient", "N") in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_side(pin, die, tolerance=1.0):
    x, y = pin.get("x"), pin.get("y")
    if x is None:
        return "unplaced"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 3.78)


def check_layers(check, kind, settings, design):
    low, high = PLAN_LAYERS[kind]
    check.expect(settings.get("min_layer") == low and settings.get("max_layer") == high,
                 f"routing layers are {settings.get('min_layer')} to {settings.get('max_layer')}, the plan has {low} to {high}")
    allowed = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            check.expect(layer in allowed, f"pin {name} is on {layer}, above the level's layers")
    for net, layer, *_ in design["special_wires"]:
        check.expect(layer in allowed, f"supply net {net} has a wire on {layer}, above the level's layers")
    for layer in LAYER_ORDER[:5]:
        check.expect(design["tracks"].get((layer, "X")) == 0.48 and design["tracks"].get((layer, "Y")) == 0.42,
                     f"{layer} tracks are not 0.48 x 0.42 um")


def check_topmetal2_spacing(check, design):
    """Lines over 5 um wide that run side by side for over 50 um stand 5 um apart."""
    lines = []
    for net, layer, width, x1, y1, x2, y2 in design["special_wires"]:
        if layer != "TopMetal2":
            continue
        if y1 == y2:
            lines.append(("h", y1 - width / 2, y1 + width / 2, min(x1, x2), max(x1, x2), width))
        else:
            lines.append(("v", x1 - width / 2, x1 + width / 2, min(y1, y2), max(y1, y2), width))
    for index, a in enumerate(lines):
        for b in lines[index + 1:]:
            if a[0] != b[0] or max(a[5], b[5]) <= 5.0:
                continue
            run = min(a[4], b[4]) - max(a[3], b[3])
            gap = max(a[1], b[1]) - min(a[2], b[2])
            check.expect(not (run > 50.0 and 0 < gap < 5.0),
                         f"TopMetal2 lines {gap:.2f} um apart over {run:.0f} um, one over 5 um wide")


def check_keepouts(check, design, masters, halo):
    macros = [box(c, masters) for c in design["components"].values()
              if c["placed"] and masters[c["master"]]["class"] == "BLOCK"]
    zones = [(b[0] - halo + 0.01, b[1] - halo + 0.01, b[2] + halo - 0.01, b[3] + halo - 0.01) for b in macros]
    intruders = [name for name, c in design["components"].items()
                 if c["placed"] and masters[c["master"]]["class"] == "CORE"
                 and any(overlaps(box(c, masters), zone) for zone in zones)]
    check.expect(not intruders, f"{len(intruders)} cells inside a macro's keep-out, such as {intruders[:3]}")


def utilization(design, masters, halo):
    core = core_box(design)
    cells = 0.0
    blocked = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            blocked += (width + 2 * halo) * (height + 2 * halo)
        elif master["class"] == "CORE":
            cells += width * height
    return cells / ((core[2] - core[0]) * (core[3] - core[1]) - blocked)


def sram_depth(master):
    match = re.search(r"_(\d+)x\d+_", master)
    if not match:
        sys.exit(f"check_floorplan: the SRAM master {master} does not give its depth as WORDSxBITS")
    return int(match.group(1))


def check_srams(check, design, listed, inside_partitions=()):
    """The layout holds an SRAM of every master that the design description
    lists, save those that the top's partitions hold, and none of another."""
    found = {}
    for name, component in design["components"].items():
        if component["master"].startswith(SRAM_PREFIX):
            found.setdefault(component["master"], []).append(name)
    for master in listed:
        check.expect(master in found or master in inside_partitions,
                     f"no SRAM of {master} in the layout, and the design description lists it")
    for master, names in sorted(found.items()):
        check.expect(master in listed, f"{len(names)} SRAMs of {master}, which the design description does not "
                     f"list, such as {sorted(names)[0]}")


def check_partition(check, settings, design, scan_design, masters, srams):
    die = design["die"]
    halo = float(settings["macro_halo"])
    target = float(settings["utilization"])
    measured = utilization(scan_design, masters, halo)
    check.expect(target * 0.95 <= measured <= target * 1.01,
                 f"starting utilization {measured:.3f}, the target is {target:.2f}")

    sides = {name: pin_side(pin, die) for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS")}
    for name, side in sides.items():
        wanted = "south" if name.startswith("mac_") else "north"
        check.expect(side == wanted, f"pin {name} is on the {side} edge, the plan puts it {wanted}")

    # The retransmit buffer holds 1,024 words in banks of a low and a high
    # half, two banks of 512 in release 1.4 and one of 1,024 in the 1K derivative
    banks = {}
    loose = []
    for name, component in design["components"].items():
        if component["master"] not in srams:
            continue
        match = re.match(r"(.*)[./]u_sram_(low|high)$", name)
        if match:
            banks.setdefault(match.group(1), {})[match.group(2)] = component
        else:
            loose.append(name)
    check.expect(not loose, f"SRAMs outside a bank's low and high halves: {sorted(loose)[:3]}")
    whole = {bank: halves for bank, halves in banks.items()
             if len(halves) == 2 and halves["low"]["master"] == halves["high"]["master"]}
    check.expect(len(whole) == len(banks), f"banks without a low and a high half of one master: "
                 f"{sorted(set(banks) - set(whole))}")
    words = sum(sram_depth(halves["low"]["master"]) for halves in whole.values())
    check.expect(words == RETRANSMIT_WORDS, f"the banks hold {words} words, the retransmit buffer "
                 f"{RETRANSMIT_WORDS}: found {sorted(banks)}")
    core = core_box(design)
    for bank, halves in sorted(whole.items()):
        low, high = halves["low"], halves["high"]
        check.expect(low["orient"] == "FS" and high["orient"] == "N",
                     f"bank {bank} is {low['orient']}/{high['orient']}, its pins must face each other (FS below N)")
        low_box, high_box = box(low, masters), box(high, masters)
        channel = high_box[1] - low_box[3]
        check.expect(abs(channel - float(settings["pair_channel"])) < 0.01 and abs(low_box[0] - high_box[0]) < 0.01,
                     f"bank {bank} pair is not stacked over a {settings['pair_channel']} um channel")
        check.expect(low_box[0] - core[0] <= halo + 0.5,
                     f"bank {bank} does not stand against the west edge of the core")


def check_top(check, settings, design, masters, srams):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = float(settings["aspect_ratio"])
    check.expect(abs(width / height - ratio) <= 0.1, f"outline {width:.0f} x {height:.0f} um is not {ratio}:1 within 0.1")

    partition = settings.get("partition_master")
    check.expect(partition is not None, "the top's settings name no partition master")
    partitions = sorted((name, c) for name, c in design["components"].items() if c["master"] == partition)
    check.expect(len(partitions) == 4, f"expected four partitions, found {len(partitions)}")
    boxes = [box(c, masters) for _, c in partitions]
    for (name, component), placed in zip(partitions, boxes):
        check.expect(component.get("orient") == "N", f"{name} is placed {component.get('orient')}, the plan has R0")
        check.expect(abs(placed[1] - boxes[0][1]) < 0.01, f"{name} is not in the row along the south edge")
    for (left, a), (right, b) in zip(zip(partitions, boxes), list(zip(partitions, boxes))[1:]):
        gap = b[0] - a[2]
        check.expect(abs(gap - float(settings["partition_gap"])) < 0.01,
                     f"{left[0]} and {right[0]} stand {gap:.2f} um apart")

    core = core_box(design)
    fifo = [box(c, masters) for c in design["components"].values() if c["master"] in srams]
    check.expect(len(fifo) == 2, f"expected the two FIFO macros, found {len(fifo)}")
    for name, component in design["components"].items():
        if component["master"] in srams:
            placed = box(component, masters)
            check.expect(component["orient"] == "N" and core[3] - placed[3] <= float(settings["macro_halo"]) + 0.5,
                         f"FIFO macro {name} is not against the north edge with its pins facing south")
            check.expect(placed[0] < die[2] / 4, f"FIFO macro {name} is not at the west end")

    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        side = pin_side(pin, die)
        match = re.match(r"mac(\d)_", name)
        if name.startswith("in_"):
            wanted = "west"
        elif name.startswith("ack_"):
            wanted = "east"
        elif match:
            wanted = "south"
            span = boxes[int(match.group(1))] if len(boxes) == 4 else None
            if span and side == "south":
                check.expect(span[0] <= pin["x"] <= span[2], f"pin {name} is not under u_channel{match.group(1)}")
        else:
            wanted = "north"
        check.expect(side == wanted, f"pin {name} is on the {side} edge, the plan puts it {wanted}")


def read_regions(path):
    """Region boxes and the group names that each holds, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {name: [float(value) / units for value in values] for name, *values in re.findall(
        r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.search(
            r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M).group(1), re.M)}
    groups = {}
    for words in statements(text, "GROUPS"):
        if words[0] == "-" and "REGION" in words:
            groups[words[1]] = words[words.index("REGION") + 1]
    return boxes, groups


def check_units(check, design, regions_def):
    """Each unit's placed cells stand, for the most part, in the region that the floorplan gave it."""
    boxes, groups = read_regions(regions_def)
    check.expect(len(groups) > 0, "the floorplan gives no unit a region")
    for unit, region in sorted(groups.items()):
        x1, y1, x2, y2 = boxes[region]
        cells = [c for name, c in design["components"].items() if name.startswith(unit + ".") and c.get("placed")]
        inside = [c for c in cells if x1 - 1 <= c["x"] <= x2 + 1 and y1 - 4 <= c["y"] <= y2 + 1]
        share = len(inside) / len(cells) if cells else 0.0
        check.expect(share >= 0.9, f"{unit}: {100 * share:.0f}% of {len(cells)} cells lie in {region} "
                     f"({x1:.0f} to {x2:.0f} um by {y1:.0f} to {y2:.0f} um)")


def net_of_pins(design):
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
    return pin_net


def centre(component, masters):
    x1, y1, x2, y2 = box(component, masters)
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def station_bands(boxes, groups, unit_regions):
    """Regions of the bus stations, the unit regions aside, by band from the floor up."""
    held = set(groups.values())
    bottoms = sorted({boxes[region][1] for region in held if region not in unit_regions})
    return [[region for region in sorted(held) if region not in unit_regions and boxes[region][1] == bottom]
            for bottom in bottoms]


def inside(point, area, tolerance=4.0):
    x, y = point
    return area[0] - tolerance <= x <= area[2] + tolerance and area[1] - tolerance <= y <= area[3] + tolerance


def check_spares(check, settings, design, masters, regions, routed, touched=frozenset()):
    """Spare clusters: their count and places, every cell present and fixed,
    inputs on the cluster's own tie nets and outputs open. After a metal-only
    change a spare pin may be on a net that the change touched."""
    components = design["components"]
    nets = design["nets"]
    pin_net = net_of_pins(design)
    mix = settings.get("spare_mix", [])
    kinds = [(mix[i], mix[i + 1], int(mix[i + 2])) for i in range(0, len(mix) - 2, 3)]
    check.expect(bool(kinds), "the settings give no spare mix")
    tie_master = settings.get("spare_tie")
    fanout = int(settings.get("spare_tie_fanout", 0))

    clusters = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    per_region = settings.get("spare_region_clusters", [])
    per_region = {per_region[i]: int(per_region[i + 1]) for i in range(0, len(per_region) - 1, 2)}
    bands = station_bands(*regions, per_region) if regions and per_region else []
    if "spare_clusters" in settings:
        wanted = int(settings["spare_clusters"])
    else:
        check.expect(bool(per_region), "the settings give no spare clusters")
        wanted = sum(per_region.values()) + len(bands) * int(settings.get("spare_band_clusters", 0))
    check.expect(len(clusters) == wanted, f"found {len(clusters)} spare clusters, the settings ask for {wanted}")
    for index in range(wanted):
        check.expect(f"{index:02d}" in clusters, f"spare cluster {index:02d} is missing")

    centres = {}
    used = set()
    for number, names in sorted(clusters.items()):
        prefix = f"spare_c{number}"
        present = set(names)
        for kind, master, count in kinds:
            for index in range(count):
                name = f"{prefix}_{kind}_{index}"
                check.expect(name in present and components.get(name, {}).get("master") == master,
                             f"spare cluster {number} lacks {name} ({master})")
        placed = [components[name] for name in names if components[name]["placed"]]
        check.expect(len(placed) == len(names), f"spare cluster {number} has unplaced cells")
        points = [centre(component, masters) for component in placed]
        span = max((((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2) ** 0.5 for a in points for b in points), default=0.0)
        check.expect(span <= SPARE_SPAN_UM, f"spare cluster {number} spans {span:.1f} um, over {SPARE_SPAN_UM:.0f} um")
        if points:
            centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        for name in sorted(names):
            component = components[name]
            pins = masters[component["master"]]["pins"]
            sequential = "CLK" in pins
            if sequential and not routed:
                check.expect(component["status"] != "FIXED",
                             f"spare flop {name} is fixed before the clock tree, which must take it as a sink")
            else:
                check.expect(component["status"] == "FIXED", f"spare cell {name} is not fixed")
            if SPARE.match(name).group(2) == "tie":
                check.expect(component["master"] == tie_master, f"{name} is a {component['master']}, not a {tie_master}")
                net = f"{name}_net"
                loads = [term for term in nets.get(net, []) if term[0] != name]
                check.expect(any(pin_net.get((name, pin)) == net for pin, way in pins.items() if way == "OUTPUT"),
                             f"tie cell {name} does not drive the net {net}")
                check.expect((0 < len(loads) or net in touched) and len(loads) <= fanout,
                             f"tie net {net} has {len(loads)} loads, the limit is {fanout}")
                continue
            for pin, way in sorted(pins.items()):
                net = pin_net.get((name, pin))
                if way == "OUTPUT":
                    others = [term for term in nets.get(net, []) if term[0] != name] if net else []
                    check.expect(not others or net in touched, f"spare output {name}/{pin} drives {others[:2]}")
                elif way == "INPUT" and pin == "CLK":
                    check.expect(net is not None and not SPARE_TIE_NET.match(net), f"spare flop {name} has no clock")
                elif way == "INPUT":
                    tie = SPARE_TIE_NET.match(net or "")
                    if net in touched and not tie:
                        used.add(name)
                        continue
                    check.expect(bool(tie) and tie.group(2) == number
                                 and components.get(tie.group(1), {}).get("master") == tie_master,
                                 f"spare input {name}/{pin} is on {net}, not on a tie net of cluster {number}")

    if regions and per_region:
        boxes, groups = regions
        counts = {}
        for number, point in sorted(centres.items()):
            homes = [region for region in per_region if inside(point, boxes[region])]
            homes += [f"band {index}" for index, band in enumerate(bands)
                      if any(inside(point, boxes[region]) for region in band)]
            check.expect(len(homes) == 1, f"spare cluster {number} at ({point[0]:.0f}, {point[1]:.0f}) um "
                         f"lies in {homes or 'no unit region or station band'}")
            for home in homes:
                counts[home] = counts.get(home, 0) + 1
        for region, count in per_region.items():
            check.expect(counts.get(region, 0) >= count,
                         f"{region} holds {counts.get(region, 0)} spare clusters, the settings ask for {count}")
        for index in range(len(bands)):
            count = int(settings.get("spare_band_clusters", 0))
            check.expect(counts.get(f"band {index}", 0) >= count,
                         f"station band {index} holds {counts.get(f'band {index}', 0)} spare clusters, "
                         f"the settings ask for {count}")
    if touched:
        print(f"note: {len(used)} spare cells are used by the change: {' '.join(sorted(used))}")
    return {name for names in clusters.values() for name in names if "CLK" in masters[components[name]["master"]]["pins"]}


def check_revision(check, settings, design, masters, regions):
    """Both tie cells of every revision bit, placed and fixed in the ring
    node's region, with exactly one of each pair connected."""
    unit = settings["revision_unit"]
    components = design["components"]
    nets = design["nets"]
    pin_net = net_of_pins(design)
    found = [name for name in components if name.startswith(unit + ".")]
    check.expect(len(found) == 2 * REVISION_BITS,
                 f"{unit} holds {len(found)} cells, {2 * REVISION_BITS} revision cells are expected")
    area = None
    if regions:
        boxes, groups = regions
        region = groups.get(unit)
        check.expect(region is not None and groups.get(RING_UNIT) == region,
                     f"{unit} is not held in the region of {RING_UNIT}")
        area = boxes.get(groups.get(RING_UNIT))
    else:
        check.expect(False, "the revision cells need the floorplan's regions")
    for bit in range(REVISION_BITS):
        connected = []
        for half, master, pin in (("high", "sg13g2_tiehi", "L_HI"), ("low", "sg13g2_tielo", "L_LO")):
            name = f"{unit}.g_bit[{bit}].u_{half}"
            component = components.get(name)
            check.expect(component is not None and component["master"] == master,
                         f"revision cell {name} ({master}) is missing")
            if component is None:
                continue
            check.expect(component["status"] == "FIXED", f"revision cell {name} is not placed and fixed")
            # The legalizer runs once the regions are gone, and may leave a
            # cell up to a row beyond the box
            if area and component["placed"]:
                check.expect(inside(centre(component, masters), area),
                             f"revision cell {name} lies outside the region of {RING_UNIT}")
            net = pin_net.get((name, pin))
            if net and any(term[0] != name for term in nets.get(net, [])):
                connected.append(half)
        check.expect(len(connected) == 1, f"revision bit {bit} has {len(connected) or 'neither'} of its "
                     f"tie cells connected{' (' + ', '.join(connected) + ')' if connected else ''}, exactly one must be")


def check_scan(check, settings, design, masters, spare_flops=frozenset()):
    components = design["components"]
    pin_net = {}
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append((inst, pin))
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(100):
            if net is None:
                return None
            for source, pin in drivers.get(net, []):
                if source == "PIN":
                    return pin
                master = components[source]["master"]
                net = pin_net.get((source, "CLK"), pin_net.get((source, "A")))
                break
            else:
                return None
        return None

    # Spare flops are held in reset with the scan enable tied low, outside
    # the chains by design, and are counted apart
    flops = {name for name, c in components.items() if "SCD" in masters[c["master"]]["pins"]} - spare_flops
    counts = settings["scan_clocks"]
    wanted = {counts[i]: int(counts[i + 1]) for i in range(0, len(counts), 2)}
    patterns = settings.get("sync_first_stages", [])
    if isinstance(patterns, str):
        patterns = [patterns]
    partition = settings.get("partition_master")
    seen = set()
    chain = 0
    per_clock = {}
    def scan_loads(net):
        """Scan inputs that a net reaches, also through buffers and inverters that repair put in."""
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin == f"scan_out[{chain}]":
                        found.append((inst, pin))
                elif pin == "SCD" or (pin == f"scan_in[{chain}]" and components[inst]["master"] == partition):
                    found.append((inst, pin))
                elif components[inst]["master"].startswith(PASS_THROUGH):
                    # Repair after the tree puts inverter pairs on some chain nets
                    queue.append(pin_net.get((inst, "X" if (inst, "X") in pin_net else "Y")))
        return found

    while f"scan_in[{chain}]" in design["pins"]:
        net = design["pins"][f"scan_in[{chain}]"]["net"]
        members = []
        end = None
        for _ in range(len(components) + 10):
            nexts = scan_loads(net)
            if len(nexts) != 1:
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                end = pin
                break
            if pin == "SCD":
                members.append(inst)
                net = pin_net.get((inst, "Q"))
            else:
                net = pin_net.get((inst, f"scan_out[{chain}]"))
        check.expect(end == f"scan_out[{chain}]", f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        clocks = {clock_of(inst) for inst in members}
        check.expect(len(clocks) == 1, f"chain {chain} mixes or lacks clocks: {sorted(map(str, clocks))}")
        if len(clocks) == 1:
            clock = clocks.pop()
            per_clock[clock] = per_clock.get(clock, 0) + 1
        if members:
            check.expect(not any(fnmatch.fnmatchcase(members[-1], p) for p in patterns),
                         f"chain {chain} ends on a synchronizer's first stage, {members[-1]}")
        seen.update(members)
        chain += 1
    check.expect(per_clock == wanted, f"chains per clock are {per_clock}, the settings ask for {wanted}")
    check.expect(seen == flops, f"{len(flops - seen)} scan flops are on no chain")
    check.expect(not seen & spare_flops, f"spare flops on a chain: {sorted(seen & spare_flops)[:3]}")
    if spare_flops:
        print(f"note: {len(spare_flops)} spare flops stand outside the chains, held in reset with their scan enable tied low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the level's name, for the report")
    parser.add_argument("--kind", required=True, choices=sorted(PLAN_LAYERS))
    parser.add_argument("--srams", nargs="+", required=True, help="the SRAM masters of the level's design description")
    parser.add_argument("--partition-srams", nargs="+", default=[],
                        help="at the top, the SRAM masters of its partitions' design description")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--scan-def", help="floorplan with scan flops, for the starting utilization")
    parser.add_argument("--regions-def", help="floorplan with the regions that hold the top's units")
    parser.add_argument("--routed", action="store_true", help="the DEF is past the clock tree, so spare flops are fixed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--touched", help="nets that a metal-only change touched, one a line; spare pins may be on them")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.placed)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {unknown}")

    check = Checker()
    check_layers(check, args.kind, settings, design)
    check_keepouts(check, design, masters, float(settings["macro_halo"]))
    if args.kind == "partition":
        if not args.scan_def:
            sys.exit("check_floorplan: the partition needs --scan-def")
        check_srams(check, design, args.srams)
        check_partition(check, settings, design, read_def(args.scan_def), masters, args.srams)
    else:
        if not args.partition_srams:
            sys.exit("check_floorplan: the top needs --partition-srams")
        check_srams(check, design, args.srams, args.partition_srams)
        check_top(check, settings, design, masters, args.srams)
        check_topmetal2_spacing(check, design)
        if not args.regions_def:
            sys.exit("check_floorplan: the top needs --regions-def")
    regions = read_regions(args.regions_def) if args.regions_def else None
    if regions:
        check_units(check, design, args.regions_def)
    # Names as DEF escapes them, read without the escapes
    touched = frozenset(name.replace("\\", "") for name in open(args.touched).read().split()) if args.touched else frozenset()
    spare_flops = check_spares(check, settings, design, masters, regions, args.routed, touched)
    if args.kind == "top" or "revision_unit" in settings:
        check.expect("revision_unit" in settings, "the top's settings name no revision unit")
        if "revision_unit" in settings:
            check_revision(check, settings, design, masters, regions)
    check_scan(check, settings, design, masters, spare_flops)

    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"check_floorplan {args.level}: {check.passes} passed, {len(check.misses)} failed")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
