#!/usr/bin/env python3
"""Pin assignment of a level: written from a DEF or derived from another level's, read back, and tabled."""
import argparse
import re
import sys
import textwrap

import doc_tables

EDGES = ("north", "south", "east", "west")
COLUMNS = ("pin", "layer", "edge", "x", "y", "width", "height")


class AssignmentError(Exception):
    pass


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_def_pins(path):
    """Design name, database units per um, die box and signal pins of a DEF, all in database units."""
    try:
        text = open(path).read()
    except OSError as error:
        raise AssignmentError(f"{path}: {error.strerror}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (design and units and die and section):
        raise AssignmentError(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or PINS section")
    die_box = tuple(int(value) for value in die.groups())

    pins = {}
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise AssignmentError(f"{path}: PINS gives {section.group(1)} pins and holds {len(statements)}")
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise AssignmentError(f"{path}: pin statement not read: {statement[:60]}")
        name = words[1].replace("\\", "")
        if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
            continue
        if words.count("LAYER") != 1 or words.count("PORT") > 1:
            raise AssignmentError(f"{path}: pin {name} has {words.count('LAYER')} shapes, not one")
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shape:
            raise AssignmentError(f"{path}: pin {name} has no shape")
        if not place:
            raise AssignmentError(f"{path}: pin {name} is not placed")
        if place.group(4) != "N":
            raise AssignmentError(f"{path}: pin {name} is in orientation {place.group(4)}; only N is read")
        x, y = int(place.group(2)), int(place.group(3))
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        if name in pins:
            raise AssignmentError(f"{path}: pin {name} appears twice")
        pins[name] = {"layer": shape.group(1), "box": (x + x1, y + y1, x + x2, y + y2), "status": place.group(1)}
    return design.group(1), int(units.group(1)), die_box, pins


def edges_of(box, die):
    touched = []
    if box[3] == die[3]:
        touched.append("north")
    if box[1] == die[1]:
        touched.append("south")
    if box[2] == die[2]:
        touched.append("east")
    if box[0] == die[0]:
        touched.append("west")
    return touched


def row_of(pin, die):
    """Layer, edge, centre and size of a placed pin, in database units."""
    x1, y1, x2, y2 = pin["box"]
    if (x1 + x2) % 2 or (y1 + y2) % 2:
        raise AssignmentError(f"the centre of {pin['name']} falls between database units")
    edges = edges_of(pin["box"], die)
    edge = edges[0] if len(edges) == 1 else " and ".join(edges) if edges else "no"
    return {"layer": pin["layer"], "edge": edge, "x": (x1 + x2) // 2, "y": (y1 + y2) // 2,
            "width": x2 - x1, "height": y2 - y1}


def digits(units):
    places = 0
    while 10 ** places < units:
        places += 1
    if 10 ** places != units:
        raise AssignmentError(f"{units} database units per um are not a power of ten")
    return places


def um(value, units):
    return f"{value / units:.{digits(units)}f}"


def read_assignment(path):
    """Design, database units per um and the rows of an assignment, sizes in database units."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise AssignmentError(f"{path}: {error.strerror}")
    keys = {}
    rows = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) == 2 and words[0] in ("design", "units"):
            keys[words[0]] = words[1]
            continue
        if "units" not in keys:
            raise AssignmentError(f"{path}:{number}: a pin row before the units line")
        units = int(keys["units"])
        if len(words) != len(COLUMNS) or words[2] not in EDGES:
            raise AssignmentError(f"{path}:{number}: line not read: {line}")
        name = words[0]
        if name in rows:
            raise AssignmentError(f"{path}:{number}: pin {name} has a second row")
        row = {"layer": words[1], "edge": words[2]}
        for key, text in zip(COLUMNS[3:], words[3:]):
            try:
                scaled = float(text) * units
            except ValueError:
                raise AssignmentError(f"{path}:{number}: {key} of {name} is not a number: {text}")
            if abs(scaled - round(scaled)) > 1e-6:
                raise AssignmentError(f"{path}:{number}: {key} of {name} is off the grid of 1/{units} um: {text}")
            row[key] = round(scaled)
        rows[name] = row
    if set(keys) != {"design", "units"}:
        raise AssignmentError(f"{path}: no design or units line")
    if not rows:
        raise AssignmentError(f"{path}: no pin rows")
    return keys["design"], int(keys["units"]), rows


def assignment_lines(design, units, rows, header):
    lines = [f"# Pin assignment of {design}, {len(rows)} pins, centres and sizes in um"]
    lines += ["# " + line for line in header]
    lines += [f"design {design}", f"units {units}"]
    table = [list(COLUMNS)]
    for name in sorted(rows, key=natural_key):
        row = rows[name]
        table.append([name, row["layer"], row["edge"]] + [um(row[key], units) for key in COLUMNS[3:]])
    widths = [max(len(cells[index]) for cells in table) for index in range(len(COLUMNS))]
    for index, cells in enumerate(table):
        text = "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
        lines.append(("# " if index == 0 else "  ") + text)
    return lines


def write(args):
    design, units, die, pins = read_def_pins(args.def_file)
    rows = {}
    for name, pin in pins.items():
        rows[name] = row_of(dict(pin, name=name), die)
        if rows[name]["edge"] not in EDGES:
            raise AssignmentError(f"pin {name} touches {rows[name]['edge']} edge of the die, not one")
    header = (f"Written by scripts/pin_assignment.py from {args.source}. A pin moves only by a change to "
              "this file, with its reason. Supply pins are the power grid's straps and have no rows here.")
    with open(args.out, "w") as out:
        out.write("\n".join(assignment_lines(design, units, rows, textwrap.wrap(header, 74))) + "\n")
    print(f"pin_assignment: {len(rows)} pins of {design} written to {args.out}")


def box_of(row):
    return (row["x"] - row["width"] // 2, row["y"] - row["height"] // 2,
            row["x"] + row["width"] // 2, row["y"] + row["height"] // 2)


def die_of(values, units, what):
    """A die given as width and height in um, as database units."""
    die = []
    for text in values:
        try:
            scaled = float(text) * units
        except ValueError:
            raise AssignmentError(f"{what} {' '.join(values)} is not a width and height in um")
        if scaled <= 0 or abs(scaled - round(scaled)) > 1e-6:
            raise AssignmentError(f"{what} {' '.join(values)} is not a positive size on the grid of 1/{units} um")
        die.append(round(scaled))
    return (0, 0, die[0], die[1])


def edge_faults(rows, die, units):
    """Pins that do not touch their own edge of the die, or stick out along it."""
    faults = []
    size = f"{um(die[2], units)} x {um(die[3], units)} um"
    for name in sorted(rows, key=natural_key):
        row = rows[name]
        if row["width"] % 2 or row["height"] % 2:
            faults.append(f"pin {name} has a size of an odd number of database units")
            continue
        box = box_of(row)
        if row["edge"] in ("north", "south"):
            along = die[0] <= box[0] and box[2] <= die[2]
            span = f"x = {um(box[0], units)} to {um(box[2], units)}"
        else:
            along = die[1] <= box[1] and box[3] <= die[3]
            span = f"y = {um(box[1], units)} to {um(box[3], units)}"
        side = {"north": box[3] == die[3], "south": box[1] == die[1],
                "east": box[2] == die[2], "west": box[0] == die[0]}[row["edge"]]
        if not side:
            faults.append(f"pin {name} does not reach the {row['edge']} edge of the {size} die")
        elif not along:
            faults.append(f"pin {name} leaves the {row['edge']} edge of the {size} die at {span}")
    return faults


def overlap_faults(rows):
    """Pairs of pins on one layer whose shapes overlap or touch."""
    faults = []
    by_layer = {}
    for name, row in rows.items():
        by_layer.setdefault(row["layer"], []).append((box_of(row), name))
    for layer, shapes in sorted(by_layer.items()):
        shapes.sort()
        for index, (box, name) in enumerate(shapes):
            for other, other_name in shapes[index + 1:]:
                if other[0] > box[2]:
                    break
                if other[1] <= box[3] and box[1] <= other[3]:
                    first, second = sorted((name, other_name), key=natural_key)
                    faults.append(f"pins {first} and {second} overlap on {layer}")
    return faults


def derive(args):
    design, units, rows = read_assignment(args.source)
    old = die_of(args.from_die, units, "--from-die")
    new = die_of(args.die, units, "--die")
    faults = edge_faults(rows, old, units)
    if faults:
        raise AssignmentError(f"{args.source} does not fit a die of {' x '.join(args.from_die)} um:\n  "
                              + "\n  ".join(faults))

    # North and east pins follow their edge, and west and east pins keep
    # their distance from the north edge
    rise = new[3] - old[3]
    widen = new[2] - old[2]
    derived = {}
    for name, row in rows.items():
        moved = dict(row)
        if row["edge"] in ("north", "west", "east"):
            moved["y"] += rise
        if row["edge"] == "east":
            moved["x"] += widen
        derived[name] = moved
    faults = edge_faults(derived, new, units) + overlap_faults(derived)
    if faults:
        raise AssignmentError(f"{len(faults)} fault{'s' if len(faults) > 1 else ''} in the pins derived for "
                              f"{args.design}:\n  " + "\n  ".join(faults))

    command = " ".join(["scripts/pin_assignment.py derive", args.source, "--design", args.design,
                        "--from-die", *args.from_die, "--die", *args.die])
    header = textwrap.wrap(f"Generated from {args.source} ({design}, die {' x '.join(args.from_die)} um) "
                           f"for a die of {' x '.join(args.die)} um by", 74)
    header += ["  " + line for line in textwrap.wrap(command, 72, break_on_hyphens=False)]
    header += textwrap.wrap("Every pin keeps its edge, layer, size and order. North and south pins keep their "
                            "x, and west and east pins their distance from the north edge. Change the source "
                            "or the command rather than this file, because the pin checks derive it again "
                            "and fail when the two differ.", 74)
    with open(args.out, "w") as out:
        out.write("\n".join(assignment_lines(args.design, units, derived, header)) + "\n")
    print(f"pin_assignment: {len(derived)} pins of {args.design} derived from {args.source} into {args.out}")


def port_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_table(rows, units):
    """Label, edge, layer and centres of each port, in edge order and along each edge from its lower end."""
    ports = {}
    for name, row in rows.items():
        port, index = port_of(name)
        ports.setdefault(port, []).append((index, row))
    lines = {}
    for port, bits in ports.items():
        edges = {row["edge"] for _, row in bits}
        layers = {row["layer"] for _, row in bits}
        if len(edges) != 1 or len(layers) != 1:
            raise AssignmentError(f"port {port} spans more than one edge or layer")
        edge = edges.pop()
        axis = "x" if edge in ("north", "south") else "y"
        places = sorted(row[axis] for _, row in bits)
        if len(places) == 1:
            span = f"{axis} = {um(places[0], units)}"
        else:
            span = f"{axis} = {um(places[0], units)} to {um(places[-1], units)}"
        indices = [index for index, _ in bits]
        if indices == [None]:
            label = f"``{port}``"
        elif len(indices) == 1:
            label = f"``{port}[{indices[0]}]``"
        else:
            label = f"``{port}[{max(indices)}:{min(indices)}]``"
        lines[port] = ((EDGES.index(edge), places[0]), [label, edge, layers.pop()], span)
    return lines


def doc_table(paths):
    """One row a port, with the centres of every assignment side by side in the order given."""
    tables = []
    for path in paths:
        design, units, rows = read_assignment(path)
        try:
            tables.append((design, pin_table(rows, units)))
        except AssignmentError as error:
            raise AssignmentError(f"{path}: {error}")
    first_design, first = tables[0]
    for design, table in tables[1:]:
        if set(table) != set(first):
            differ = sorted(set(table) ^ set(first), key=natural_key)
            raise AssignmentError(f"{design} and {first_design} do not have the same ports: {' '.join(differ[:5])}")
        for port, (_, cells, _) in table.items():
            if cells != first[port][1]:
                raise AssignmentError(f"port {port} is {' '.join(cells[1:])} in {design} "
                                      f"and {' '.join(first[port][1][1:])} in {first_design}")
    if len(tables) == 1:
        header = ["Port", "Edge", "Layer", "Pin centres, um"]
    else:
        header = ["Port", "Edge", "Layer"] + [f"``{design}`` centres, um" for design, _ in tables]
    order = sorted(first, key=lambda port: first[port][0])
    rows = [first[port][1] + [table[port][2] for _, table in tables] for port in order]
    return doc_tables.rst_table(header, rows)


def doc(args):
    table = doc_table(args.pins)
    if args.check:
        text = open(args.doc).read()
        block = re.search(r"^\.\. begin generated pins\n\n(.*?)\n\n^\.\. end generated pins\n", text, re.S | re.M)
        if not block:
            raise AssignmentError(f"{args.doc}: no block '.. begin generated pins' ... '.. end generated pins'")
        if block.group(1) != table:
            raise AssignmentError(f"{args.doc}: the pin table is not the one that {' and '.join(args.pins)} give; "
                                  "run make pin-table")
        print(f"pin_assignment: the pin table of {args.doc} is the one that {' and '.join(args.pins)} give")
        return
    doc_tables.replace_blocks(args.doc, {"pins": table})
    print(f"pin_assignment: pin table of {' and '.join(args.pins)} written into {args.doc}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="the assignment of a level from its DEF")
    writer.add_argument("def_file")
    writer.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    writer.add_argument("--out", required=True)
    tabler = commands.add_parser("doc", help="the pin table of the integration notes")
    tabler.add_argument("--pins", required=True, nargs="+", help="assignments, tabled side by side")
    tabler.add_argument("--doc", required=True)
    tabler.add_argument("--check", action="store_true", help="fail if the document's table differs, and write nothing")
    deriver = commands.add_parser("derive", help="the assignment of a level on a new die from another's")
    deriver.add_argument("source", help="the assignment that the pins come from")
    deriver.add_argument("--design", required=True, help="the level that the derived assignment is for")
    deriver.add_argument("--from-die", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                         help="the source's die in um, its lower left corner at the origin")
    deriver.add_argument("--die", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                         help="the new die in um, its lower left corner at the origin")
    deriver.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"write": write, "doc": doc, "derive": derive}[args.command](args)
    except (AssignmentError, doc_tables.InputError, OSError) as error:
        sys.exit(f"pin_assignment: {error}")


if __name__ == "__main__":
    main()
