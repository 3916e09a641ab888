#!/usr/bin/env python3
"""GDS files that must stand in one library: a cell name they share has the same layout in each."""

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


def flat_difference(first_layout, first_cell, layout, cell):
    """Layers on which the two cells, flattened, differ in shapes or texts.
    The kit's SRAM layouts share cells whose children are placement
    variants of one via under different names, with the same geometry."""
    layers = {}
    for this, name in ((first_layout, 'first'), (layout, 'second')):
        for index in this.layer_indexes():
            info = this.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[name] = index
    differing = []
    for key, indexes in sorted(layers.items()):
        # Every shape as drawn, not merged, so that a shape moved inside
        # another one counts too
        drawn = []
        for this, top, name in ((first_layout, first_cell, 'first'), (layout, cell, 'second')):
            shapes = []
            if name in indexes:
                iterator = top.begin_shapes_rec(indexes[name])
                while not iterator.at_end():
                    shape = iterator.shape()
                    if shape.is_text():
                        shapes.append(f'text {shape.text.transformed(iterator.trans())}')
                    elif shape.polygon is not None:
                        shapes.append(str(shape.polygon.transformed(iterator.trans())))
                    iterator.next()
            drawn.append(sorted(shapes))
        if drawn[0] != drawn[1]:
            differing.append(f'{key[0]}/{key[1]}')
    return differing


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
    variants = []
    layouts = {}
    for path in arguments.gds:
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f'gds library: FAIL: KLayout cannot read {path}: {error}')
            return 1
        layouts[path] = layout
        for cell in layout.each_cell():
            digest = signature(layout, cell)
            if cell.name in seen:
                shared.add(cell.name)
                first, first_digest = seen[cell.name]
                if digest != first_digest:
                    first_layout = layouts[first]
                    differing = flat_difference(first_layout, first_layout.cell(cell.name), layout, cell)
                    if differing:
                        faults.append(f'{cell.name} in {path} differs from {cell.name} in {first} on layers {", ".join(differing)}')
                    else:
                        variants.append(cell.name)
            else:
                seen[cell.name] = (path, digest)
        print(f'gds library: {path}, {layout.cells()} cells')

    print(f'gds library: {len(seen)} cell names, {len(shared)} of them in more than one file')
    if variants:
        print(f'gds library: {len(variants)} shared cells place children of other names with the same layout, '
              f'flattened: {", ".join(sorted(set(variants))[:EXAMPLES])}')
    if faults:
        print(f'FAIL: {len(faults)} cell names stand for different cells: ' + '; '.join(faults[:EXAMPLES]))
    print(f'gds library: {"FAIL" if faults else "PASS"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
