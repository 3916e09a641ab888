#!/usr/bin/env python3
"""Top cell, placed blocks and empty cells of a merged GDS, read by KLayout."""

import argparse
import sys
from collections import Counter

import klayout.db as kdb

from check_lef_view import CheckError, die_size

TOLERANCE_UM = 0.005


def count(value):
    name, _, number = value.partition('=')
    if not name or not number.isdigit():
        raise argparse.ArgumentTypeError(f'{value} is not CELL=COUNT')
    return name, int(number)


def placements(layout, top):
    """Placements of every cell, counted through the hierarchy from the top down."""
    weight = Counter({top.cell_index(): 1})
    for parent in layout.each_cell_top_down():
        if not weight[parent]:
            continue
        for instance in layout.cell(parent).each_inst():
            size = instance.size() if instance.is_regular_array() else 1
            weight[instance.cell_index] += weight[parent] * size
    return Counter({layout.cell(index).name: times for index, times in weight.items()
                    if index != top.cell_index()})


def check(arguments):
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        return [], [f'KLayout cannot read {arguments.gds}: {error}']
    faults = []
    notes = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        return notes, [f'top cells are {", ".join(tops) or "none"}, not {arguments.top} alone']
    top = layout.cell(arguments.top)
    box = top.dbbox()
    notes.append(f'top cell {arguments.top}, {box.width():.3f} x {box.height():.3f} um')
    if arguments.def_file:
        width, height = die_size(arguments.def_file)
        if abs(box.width() - width) > TOLERANCE_UM or abs(box.height() - height) > TOLERANCE_UM:
            faults.append(f'top cell is {box.width():.3f} x {box.height():.3f} um, not {width} x {height}')

    # Blocks placed directly in the top, then through the hierarchy
    direct = Counter()
    for instance in top.each_inst():
        size = instance.size() if instance.is_regular_array() else 1
        direct[layout.cell(instance.cell_index).name] += size
    for name, wanted in arguments.instances:
        notes.append(f'{direct[name]} placements of {name} in {arguments.top}')
        if direct[name] != wanted:
            faults.append(f'{arguments.top} places {name} {direct[name]} times, not {wanted}')
    total = placements(layout, top)
    for name, wanted in arguments.flat:
        notes.append(f'{total[name]} placements of {name} in all')
        if total[name] != wanted:
            faults.append(f'the hierarchy places {name} {total[name]} times, not {wanted}')

    # A cell that the layout places with nothing in it is one that the merge
    # did not find. The SRAM's own layout has empty cells of its own, so only
    # the cells placed in the top and in the blocks named above count.
    owners = [top] + [layout.cell(name) for name, _ in arguments.instances if layout.cell(name)]
    placed = {index for owner in owners for index in owner.each_child_cell()}
    empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).bbox().empty())
    if empty:
        faults.append(f'{len(empty)} empty cells: {", ".join(empty[:5])}')
    notes.append(f'{len(placed)} cells placed in {arguments.top} and its blocks, {len(empty)} empty')
    return notes, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    parser.add_argument('--top', required=True)
    parser.add_argument('--def', dest='def_file', help="the level's DEF, whose die the top cell must match")
    parser.add_argument('--instances', nargs='*', type=count, default=[], metavar='CELL=COUNT',
                        help='placements directly in the top cell')
    parser.add_argument('--flat', nargs='*', type=count, default=[], metavar='CELL=COUNT',
                        help='placements through the whole hierarchy')
    arguments = parser.parse_args()
    try:
        notes, faults = check(arguments)
    except CheckError as error:
        notes, faults = [], [str(error)]
    for note in notes:
        print(f'gds {arguments.top}: {note}')
    for fault in faults:
        print(f'FAIL: {fault}')
    print(f'gds {arguments.top}: {"FAIL" if faults else "PASS"} ({arguments.gds})')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
