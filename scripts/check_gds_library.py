#!/usr/bin/env python3
"""GDS files that must stand in one library: a cell name they share has the same content in each."""

import argparse
import hashlib
import sys

import klayout.db as kdb

EXAMPLES = 5


def signature(layout, cell):
    """Digest of the cell's own shapes and its placements, by layer and cell name."""
    lines = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        lines += [f'{info.layer}/{info.datatype} {shape}' for shape in cell.shapes(layer).each()]
    lines += [f'{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}'
              for instance in cell.each_inst()]
    return hashlib.sha256('\n'.join(sorted(lines)).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds', nargs='+')
    arguments = parser.parse_args()
    if len(arguments.gds) < 2:
        print('gds library: FAIL: give at least two GDS files')
        return 1

    seen = {}
    faults = []
    shared = set()
    for path in arguments.gds:
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f'gds library: FAIL: KLayout cannot read {path}: {error}')
            return 1
        for cell in layout.each_cell():
            digest = signature(layout, cell)
            if cell.name in seen:
                shared.add(cell.name)
                first, first_digest = seen[cell.name]
                if digest != first_digest:
                    faults.append(f'{cell.name} in {path} differs from {cell.name} in {first}')
            else:
                seen[cell.name] = (path, digest)
        print(f'gds library: {path}, {layout.cells()} cells')

    print(f'gds library: {len(seen)} cell names, {len(shared)} of them in more than one file')
    if faults:
        print(f'FAIL: {len(faults)} cell names stand for different cells: ' + '; '.join(faults[:EXAMPLES]))
    print(f'gds library: {"FAIL" if faults else "PASS"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
