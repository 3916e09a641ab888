#!/usr/bin/env python3
"""Pin assignment of a level: written from a DEF, read back, and tabled for the integration notes."""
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


def write(args):
    design, units, die, pins = read_def_pins(args.def_file)
    rows = {}
    for name, pin in pins.items():
        rows[name] = row_of(dict(pin, name=name), die)
        if rows[name]["edge"] not in EDGES:
            raise AssignmentError(f"pin {name} touches {rows[name]['edge']} edge of the die, not one")
    header = (f"Written by scripts/pin_assignment.py from {args.source}. A pin moves only by a change to "
              "this file, with its reason. Supply pins are the power grid's straps and have no rows here.")
    lines = [f"# Pin assignment of {design}, {len(rows)} pins, centres and sizes in um"]
    lines += ["# " + line for line in textwrap.wrap(header, 74)]
    lines += [f"design {design}", f"units {units}"]
    table = [list(COLUMNS)]
    for name in sorted(rows, key=natural_key):
        row = rows[name]
        table.append([name, row["layer"], row["edge"]] + [um(row[key], units) for key in COLUMNS[3:]])
    widths = [max(len(cells[index]) for cells in table) for index in range(len(COLUMNS))]
    for index, cells in enumerate(table):
        text = "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
        lines.append(("# " if index == 0 else "  ") + text)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_assignment: {len(rows)} pins of {design} written to {args.out}")


def port_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_table(rows, units):
    """One line a port, in edge order and along each edge from its lower end."""
    ports = {}
    for name, row in rows.items():
        port, index = port_of(name)
        ports.setdefault(port, []).append((index, row))
    lines = []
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
        lines.append((EDGES.index(edge), places[0], [label, edge, layers.pop(), span]))
    return [cells for _, _, cells in sorted(lines, key=lambda line: line[:2])]


def doc(args):
    design, units, rows = read_assignment(args.pins)
    table = doc_tables.rst_table(["Port", "Edge", "Layer", "Pin centres, um"], pin_table(rows, units))
    if args.check:
        text = open(args.doc).read()
        block = re.search(r"^\.\. begin generated pins\n\n(.*?)\n\n^\.\. end generated pins\n", text, re.S | re.M)
        if not block:
            raise AssignmentError(f"{args.doc}: no block '.. begin generated pins' ... '.. end generated pins'")
        if block.group(1) != table:
            raise AssignmentError(f"{args.doc}: the pin table is not the one that {args.pins} gives; run make pin-table")
        print(f"pin_assignment: the pin table of {args.doc} is the one that {args.pins} gives")
        return
    doc_tables.replace_blocks(args.doc, {"pins": table})
    print(f"pin_assignment: pin table of {design} written into {args.doc}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="the assignment of a level from its DEF")
    writer.add_argument("def_file")
    writer.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    writer.add_argument("--out", required=True)
    tabler = commands.add_parser("doc", help="the pin table of the integration notes")
    tabler.add_argument("--pins", required=True)
    tabler.add_argument("--doc", required=True)
    tabler.add_argument("--check", action="store_true", help="fail if the document's table differs, and write nothing")
    args = parser.parse_args()
    try:
        write(args) if args.command == "write" else doc(args)
    except (AssignmentError, doc_tables.InputError) as error:
        sys.exit(f"pin_assignment: {error}")


if __name__ == "__main__":
    main()
