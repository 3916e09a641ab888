#!/usr/bin/env python3
"""Map of the global router's overflowing gcells over the die, as text."""

import argparse
import re
import sys


def die_area(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit(f"{def_path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()]


def overflow_boxes(report_path):
    boxes = []
    with open(report_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("violation type:") or line.lstrip().startswith(("srcs:", "comment:")):
            continue
        match = re.match(r"\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if not match:
            sys.exit(f"{report_path}: line not read: {line}")
        boxes.append([float(value) for value in match.groups()])
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--columns", type=int, default=60)
    args = parser.parse_args()

    x0, y0, x1, y1 = die_area(args.def_path)
    boxes = overflow_boxes(args.report)
    step = (x1 - x0) / args.columns
    rows = max(1, round((y1 - y0) / step / 2))
    step_y = (y1 - y0) / rows
    counts = [[0] * args.columns for _ in range(rows)]
    for bx0, by0, bx1, by1 in boxes:
        column = min(args.columns - 1, int(((bx0 + bx1) / 2 - x0) / step))
        row = min(rows - 1, int(((by0 + by1) / 2 - y0) / step_y))
        counts[row][column] += 1

    print(f"{len(boxes)} overflowing gcells on a die of {x1 - x0:.0f} x {y1 - y0:.0f} um, "
          f"one character per {step:.0f} x {step_y:.0f} um, north at the top ('.' none, digits count, '#' ten or more)")
    for row in reversed(counts):
        print("|" + "".join("." if n == 0 else (str(n) if n < 10 else "#") for n in row) + "|")


if __name__ == "__main__":
    main()
