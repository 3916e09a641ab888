#!/usr/bin/env python3
"""A renamed hand-off view against the signed-off view it was made from."""

import argparse
import os
import re
import sys

from handoff_rename import RenameError, count_names, library_as_module, mapping, rename_gds, rename_text

EXAMPLES = 3


def times(number):
    return "once" if number == 1 else f"{number} times"


def line_of(data, offset):
    start = data.rfind(b'\n', 0, offset) + 1
    end = data.find(b'\n', offset)
    return data.count(b'\n', 0, offset) + 1, data[start:end if end >= 0 else len(data)].decode(errors='replace').strip()


def leftovers(data, pairs):
    """Places where a release name still begins a word, whole or as part of a
    longer name such as a Liberty library's."""
    found = []
    for old, new in pairs:
        for match in re.finditer(rb'(?<![\w/])' + re.escape(old.encode()), data):
            if not data.startswith(new.encode(), match.start()):
                found.append((old, match.start()))
    return found


def first_difference(ours, theirs):
    for number, (mine, other) in enumerate(zip(ours.split(b'\n'), theirs.split(b'\n')), 1):
        if mine != other:
            return f'line {number}: {mine[:100].decode(errors="replace")!r}, signed off {other[:100].decode(errors="replace")!r}'
    return f'one is {abs(len(ours) - len(theirs))} bytes longer'


def check_bytes(renamed, signed_off, pairs, gds):
    """The renamed view, its names put back, must be the signed-off view byte for byte."""
    notes, faults = [], []
    if not gds:
        signed_off = library_as_module(signed_off, pairs)
    news = [new for _, new in pairs]
    already = {name: number for name, number in count_names(signed_off, news).items() if number}
    if already:
        return notes, [f'the signed-off view already names {", ".join(already)}']
    olds = {name: number for name, number in count_names(signed_off, [old for old, _ in pairs]).items() if number}
    if not olds:
        faults.append('the signed-off view names none of ' + ', '.join(old for old, _ in pairs))

    left = leftovers(renamed, pairs)
    if left:
        examples = []
        for old, offset in left[:EXAMPLES]:
            number, text = line_of(renamed, offset) if not gds else (offset, '')
            examples.append(f'{"byte" if gds else "line"} {number}' + (f': {text[:100]}' if text else ''))
        faults.append(f'still names {", ".join(sorted({old for old, _ in left}))} {times(len(left))}, e.g. '
                      + '; '.join(examples))

    back = [(new, old) for old, new in pairs]
    restored, counts = rename_gds(renamed, back) if gds else rename_text(renamed, back)
    if restored == signed_off:
        named = [f'{new} named {old} again {times(counts[new])}' for new, old in back if counts[new]]
        notes.append('byte for byte the signed-off view' + (' with ' + ', '.join(named) if named else ''))
    else:
        faults.append('with its names put back it differs from the signed-off view'
                      + ('' if gds else f', first at {first_difference(restored, signed_off)}'))
    return notes, faults


def shapes_of(layout, cell):
    own = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            own.add(f'{info.layer}/{info.datatype} {shape}')
    return own


def placements_of(layout, cell):
    return {f'{layout.cell(instance.cell_index).name} {instance.trans} {instance.size()}'
            for instance in cell.each_inst()}


def check_layout(renamed_path, signed_off_path, pairs, top):
    """KLayout's view: the expected top, no release name, and every cell's
    shapes and placements those of the signed-off layout once the names are
    put back."""
    import klayout.db as kdb

    notes, faults = [], []
    renamed, signed_off = kdb.Layout(), kdb.Layout()
    renamed.read(renamed_path)
    signed_off.read(signed_off_path)
    tops = [cell.name for cell in renamed.top_cells()]
    if top and tops != [top]:
        faults.append(f'top cells are {", ".join(tops) or "none"}, not {top} alone')
    stale = [old for old, _ in pairs if renamed.cell(old)]
    if stale:
        faults.append(f'cells still named {", ".join(stale)}')
    for old, new in pairs:
        cell = renamed.cell(new)
        if cell and not stale:
            renamed.rename_cell(cell.cell_index(), old)
    if kdb.LayoutDiff().compare(renamed, signed_off, 0):
        notes.append(f'KLayout: {renamed.cells()} cells, shapes and placements equal to the signed-off layout\'s')
        return notes, faults

    names = {cell.name for cell in renamed.each_cell()}
    others = {cell.name for cell in signed_off.each_cell()}
    if names != others:
        faults.append(f'cells only in the renamed layout: {", ".join(sorted(names - others)[:EXAMPLES]) or "none"}; '
                      f'only in the signed-off one: {", ".join(sorted(others - names)[:EXAMPLES]) or "none"}')
    differing = []
    for name in sorted(names & others):
        mine, theirs = renamed.cell(name), signed_off.cell(name)
        extra = shapes_of(renamed, mine) ^ shapes_of(signed_off, theirs)
        moved = placements_of(renamed, mine) ^ placements_of(signed_off, theirs)
        if extra or moved:
            differing.append(f'{name} ({len(extra)} shapes, {len(moved)} placements)')
    faults.append('KLayout: the layout differs from the signed-off one'
                  + (f' in {len(differing)} cells: {", ".join(differing[:EXAMPLES])}' if differing else ''))
    return notes, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('renamed')
    parser.add_argument('--signed-off', nargs='+', required=True,
                        help='the view that was renamed, or the files that were joined to make it')
    parser.add_argument('--map', nargs='+', type=mapping, required=True, metavar='OLD=NEW')
    parser.add_argument('--header', type=int, default=0, help='lines ahead of the joined files')
    parser.add_argument('--top', help='the top cell of a renamed GDS')
    arguments = parser.parse_args()
    gds = arguments.renamed.endswith('.gds')
    label = f'renamed {os.path.basename(arguments.renamed)}'
    try:
        with open(arguments.renamed, 'rb') as handle:
            renamed = handle.read()
        signed_off = b''
        for path in arguments.signed_off:
            with open(path, 'rb') as handle:
                signed_off += handle.read()
        header = b''
        for _ in range(arguments.header):
            cut = renamed.find(b'\n') + 1
            if not cut:
                raise RenameError(f'{arguments.renamed} has fewer than {arguments.header} header lines')
            header, renamed = header + renamed[:cut], renamed[cut:]
        notes, faults = check_bytes(renamed, signed_off, arguments.map, gds)
        left = leftovers(header, arguments.map)
        if left:
            faults.append(f'its header still names {", ".join(sorted({old for old, _ in left}))}')
        if gds:
            if len(arguments.signed_off) != 1:
                raise RenameError('a GDS is checked against one signed-off GDS')
            more_notes, more_faults = check_layout(arguments.renamed, arguments.signed_off[0], arguments.map,
                                                   arguments.top)
            notes += more_notes
            faults += more_faults
    except (OSError, RenameError, RuntimeError) as error:
        notes, faults = [], [str(error)]
    for note in notes:
        print(f'{label}: {note}')
    for fault in faults:
        print(f'FAIL: {fault}')
    print(f'{label}: {"FAIL" if faults else "PASS"} against {" ".join(arguments.signed_off)}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
