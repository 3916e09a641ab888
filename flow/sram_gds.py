#!/usr/bin/env python3
"""The kit's SRAM layouts with cell names that hold across the project.

The kit's layouts of different SRAM masters share the names of some of
their inner cells while drawing them differently (the 512 x 32 and the
1024 x 32 place labels of three driver cells apart, and others place
children of other names). A GDS file that holds two such masters, or a
library that holds two products, keeps only one cell of each name, so
one master would carry the other's cells.

The masters are given in the project's order. A master's cell keeps its
kit name if no earlier master has a cell of that name, or if the earlier
one is drawn the same, with the same children under the same names;
otherwise it is renamed NAME_WORDSxBITS after its master. The first
master keeps every name. A parent is judged after its children, by the
names they end up with, so that a cell whose children were renamed is
renamed too. The master's own cell is never renamed: that is a stop.

Run as: sram_gds.py --out DIR --report FILE KIT.gds ...
Writes DIR/MASTER.gds for each given file.
"""

import argparse
import hashlib
import os
import re
import sys

import klayout.db as kdb


def signature(layout, cell, final_name):
    """Digest of the cell's own shapes, and its placements by final child name."""
    lines = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        lines += [f'{info.layer}/{info.datatype} {shape}' for shape in cell.shapes(layer).each()]
    lines += [f'{final_name[instance.cell_index]} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}'
              for instance in cell.each_inst()]
    return hashlib.sha256('\n'.join(sorted(lines)).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--out', required=True, help='folder for the renamed layouts')
    parser.add_argument('--report', required=True, help='list of renamed cells')
    parser.add_argument('gds', nargs='+', help="the kit's SRAM layouts, in the project's order")
    arguments = parser.parse_args()

    earlier = {}   # cell name -> (master, signature) of the first master that has it
    renamed = []
    layouts = []
    for path in arguments.gds:
        master = os.path.splitext(os.path.basename(path))[0]
        tag = re.search(r'_(\d+x\d+)_', master)
        if tag is None:
            sys.exit(f'sram_gds: {master} has no WORDSxBITS in its name')
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f'sram_gds: cannot read {path}: {error}')
        if layout.cell(master) is None:
            sys.exit(f'sram_gds: {path} has no cell {master}')

        final_name = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            final_name[index] = cell.name
            digest = signature(layout, cell, final_name)
            first = earlier.get(cell.name)
            if first is not None and first[1] != digest:
                if cell.name == master:
                    sys.exit(f'sram_gds: the master {master} itself differs from the cell of that name in {first[0]}')
                final_name[index] = f'{cell.name}_{tag.group(1)}'
                renamed.append((master, cell.name, final_name[index], first[0]))
        for index, name in final_name.items():
            if name != layout.cell(index).name:
                if layout.cell(name) is not None or name in earlier:
                    sys.exit(f'sram_gds: {name}, the new name of a cell of {master}, is taken')
        for index, name in final_name.items():
            if name != layout.cell(index).name:
                layout.rename_cell(index, name)
        # A renamed cell is this master's own, and enters the table too
        names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            if cell.name not in earlier:
                earlier[cell.name] = (master, signature(layout, cell, names))
        layouts.append((master, layout))

    # Each written layout, read back, is the kit's cell for cell once its
    # names are mapped back: only names changed
    os.makedirs(arguments.out, exist_ok=True)
    for (master, layout), path in zip(layouts, arguments.gds):
        out = os.path.join(arguments.out, f'{master}.gds')
        layout.write(out)
        kit, written = kdb.Layout(), kdb.Layout()
        kit.read(path)
        written.read(out)
        back = {new: old for name, old, new, _ in renamed if name == master}
        kit_names = {cell.cell_index(): cell.name for cell in kit.each_cell()}
        written_names = {cell.cell_index(): back.get(cell.name, cell.name) for cell in written.each_cell()}
        kit_cells = {cell.name: signature(kit, cell, kit_names) for cell in kit.each_cell()}
        written_cells = {written_names[cell.cell_index()]: signature(written, cell, written_names) for cell in written.each_cell()}
        if kit_cells != written_cells:
            differing = sorted(name for name in set(kit_cells) | set(written_cells) if kit_cells.get(name) != written_cells.get(name))
            sys.exit(f'sram_gds: {out} differs from {path} in more than names: {", ".join(differing[:5])}')
    with open(arguments.report, 'w') as report:
        report.write(f'# Cells of the kit\'s SRAM layouts renamed after their master (flow/sram_gds.py), '
                     f'for {", ".join(master for master, _ in layouts)}\n')
        for master, old, new, first in renamed:
            report.write(f'{master} {old} -> {new} (differs from {first})\n')
    print(f'sram_gds: {len(layouts)} layouts written to {arguments.out}, {len(renamed)} cells renamed')


if __name__ == '__main__':
    main()
