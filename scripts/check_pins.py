#!/usr/bin/env python3
"""Hold every signal pin of a built level to the level's pin assignment."""
import argparse
import sys

from pin_assignment import AssignmentError, natural_key, read_assignment, read_def_pins, row_of, um


def compare(assignment, def_file, module=None):
    design, units, rows = read_assignment(assignment)
    built_design, built_units, die, pins = read_def_pins(def_file)
    if built_design != (module or design):
        raise AssignmentError(f"{def_file} is a layout of {built_design}, and {assignment} assigns the pins of "
                              f"{design}{f' with the module {module}' if module else ''}")
    if built_units != units:
        raise AssignmentError(f"{def_file} has {built_units} database units per um, {assignment} {units}")

    faults = []
    for name in sorted(set(rows) | set(pins), key=natural_key):
        if name not in pins:
            faults.append(f"pin {name} is missing from the layout")
            continue
        if name not in rows:
            faults.append(f"pin {name} has no row in the assignment")
            continue
        want = rows[name]
        try:
            built = row_of(dict(pins[name], name=name), die)
        except AssignmentError as error:
            faults.append(str(error))
            continue
        if (built["x"], built["y"]) != (want["x"], want["y"]):
            faults.append(f"pin {name} moved from ({um(want['x'], units)}, {um(want['y'], units)}) "
                          f"to ({um(built['x'], units)}, {um(built['y'], units)})")
        if built["layer"] != want["layer"]:
            faults.append(f"pin {name} is on {built['layer']}, not {want['layer']}")
        if (built["width"], built["height"]) != (want["width"], want["height"]):
            faults.append(f"pin {name} is {um(built['width'], units)} x {um(built['height'], units)} um, "
                          f"not {um(want['width'], units)} x {um(want['height'], units)} um")
        if built["edge"] != want["edge"]:
            faults.append(f"pin {name} touches {built['edge']} edge of the die, not the {want['edge']} edge")
        if pins[name]["status"] != "FIXED":
            faults.append(f"pin {name} is {pins[name]['status']}, not FIXED")
    return design, len(rows), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="the level's assignment")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's built layout")
    parser.add_argument("--module", help="the layout's design, when the level's module has another name")
    args = parser.parse_args()
    try:
        design, count, faults = compare(args.pins, args.def_file, args.module)
    except AssignmentError as error:
        print(f"check_pins: {error}")
        print(f"check_pins: {args.def_file} not compared: FAIL")
        sys.exit(1)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"check_pins {design}: {len(faults)} fault{'s' if len(faults) > 1 else ''} against {count} assigned pins in {args.def_file}: FAIL")
        sys.exit(1)
    print(f"check_pins {design}: all {count} pins as assigned in {args.def_file}: PASS")


if __name__ == "__main__":
    main()
