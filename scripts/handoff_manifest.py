#!/usr/bin/env python3
"""MANIFEST.rst of the hand-off folder, written once every view has been read back."""

import argparse
import hashlib
import os
import sys
import textwrap

CORNERS = ('slow', 'typical', 'fast')

LIBERTY_READ = 'router and timer: read without a warning, linked where the level is a cell, pins equal to the LEF'
MODEL_CHECK = ('; timer: port slack under the standalone SDC within 20 ps of the netlist\'s in both modes, '
               'except the reset ports and, in shift, scan_en (see the notes)')
RENAMED_CHECK = ('; against the signed-off file: no release 1.4 name left, and the same file byte for byte with '
                 'the names put back')
RENAMED_GDS = ('; against the signed-off GDS: no release 1.4 name left, the same file byte for byte with the names '
               'put back, and in KLayout every cell\'s shapes and placements equal')


class Product:
    def __init__(self, top, block, top_module, block_module):
        self.top, self.block = top, block
        self.renames = [(module, level) for module, level in ((block_module, block), (top_module, top))
                        if module != level]


def files(product, logs):
    """File, view, level, corner or mode, how it was read back, log."""
    top, block = product.top, product.block
    gds = f'KLayout: one top cell, {{placements}}, no empty cell'
    rows = [
        (f'{top}.gds', 'GDS, partitions and SRAMs merged in', top, '-', gds, f'gds_{top}.log'),
        (f'{block}.gds', 'GDS, SRAMs merged in', block, '-', gds, f'gds_{block}.log'),
        (f'{top}.v', 'flat netlist, the top and the partition module', 'both', '-',
         'timer: linked with the kit\'s cells and SRAMs alone, both SPEF files annotated; simulator: scan shift '
         'through every chain', 'netlist.log'),
        (f'{top}.top.v', 'netlist of the top, partitions as cells', top, '-',
         'router and timer: linked against the partition\'s LEF and Liberty', f'views_{block}_slow.log'),
        (f'{top}.lef', 'abstract for floorplanning', top, '-',
         'script: outline, pins on the edges, supplies on TopMetal2, obstructions; router: read and linked',
         f'lef_{top}.log'),
        (f'{block}.lef', 'abstract', block, '-',
         'script: outline, pins on the edges, supplies on TopMetal1, obstructions; router: read and linked',
         f'lef_{block}.log'),
    ]
    rows += [(f'{top}.{corner}.lib', 'Liberty timing model', top, corner,
              LIBERTY_READ + (MODEL_CHECK if corner != 'typical' else ''), f'views_{top}_{corner}.log')
             for corner in CORNERS]
    rows += [(f'{block}.{corner}.lib', 'Liberty timing model', block, corner, LIBERTY_READ,
              f'views_{block}_{corner}.log') for corner in CORNERS]
    rows += [
        (f'{top}.spef', 'SPEF of the top\'s own nets, partitions as cells', top, 'nominal',
         'timer: annotates every net of the top that has a load', 'netlist.log'),
        (f'{block}.spef', 'SPEF of the partition', block, 'nominal',
         'timer: annotates every net with a load in each of the four instances', 'netlist.log'),
    ]
    rows += [(f'{top}.{mode}.sdc', 'standalone constraints', top, mode,
              'timer: read on the top\'s netlist with nothing said, port slack compared with the project\'s SDC',
              f'sdc_{mode}.log') for mode in ('func', 'shift')]

    # Placements as the GDS check counted them
    out = []
    for name, view, level, corner, readback, log in rows:
        if '{placements}' in readback:
            verdicts(logs, log)
            counted = [line.split(': ', 1)[1] for line in open(os.path.join(logs, log)).read().splitlines()
                       if ' placements of ' in line]
            readback = readback.format(placements=', '.join(counted) or 'no placement counted')
        if product.renames:
            readback += RENAMED_GDS if name.endswith('.gds') else RENAMED_CHECK
        out.append((name, view, level, corner, readback, log))
    return out


def table(rows, headers):
    widths = [max(len(str(row[index])) for row in rows + [headers]) for index in range(len(headers))]
    rule = ' '.join('=' * width for width in widths)
    line = lambda row: ' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def digest(path):
    total = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            total.update(block)
    return total.hexdigest()[:16]


def verdicts(logs, name):
    path = os.path.join(logs, name)
    if not os.path.isfile(path):
        raise SystemExit(f'handoff manifest: FAIL: no read-back log {path}')
    lines = open(path).read().splitlines()
    if any(line.startswith('FAIL') or ': FAIL' in line for line in lines):
        raise SystemExit(f'handoff manifest: FAIL: {path} reports a failure')
    return [line for line in lines if 'PASS' in line or line.startswith('handoff') or line.startswith('chain ')]


def section(product, folder, logs):
    rows, readbacks = [], []
    for name, view, level, corner, readback, log in files(product, logs):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise SystemExit(f'handoff manifest: FAIL: {path} is missing')
        verdicts(logs, log)
        shown = [f'``logs/{product.top}/{log}``']
        if product.renames:
            verdicts(logs, f'renamed_{name}.log')
            shown.append(f'``logs/{product.top}/renamed_{name}.log``')
        rows.append((f'``{name}``', view, level, corner, digest(path)))
        readbacks.append((f'``{name}``', readback, ', '.join(shown)))
    for log in ('scan.log', 'model_func.log', 'model_shift.log'):
        verdicts(logs, log)

    title = f'{product.top} with its partition {product.block}'
    lines = [title, '-' * len(title), '']
    if product.renames:
        modules = ' and '.join(f'``{module}``' for module, _ in product.renames)
        lines += textwrap.wrap(f'The flow builds these levels as the modules {modules}. Every view here names '
                               'its own cells after the levels instead (GDS cells, LEF macros, Liberty cells and '
                               'libraries, netlist modules and their instances, SPEF designs and drivers, SDC '
                               'headers), so that none of them carries the name of a release 1.4 cell.', 78)
        lines += ['']
        lines += table([(f'``{module}``', f'``{level}``') for module, level in product.renames],
                       ('Cell in the flow', 'Cell in the hand-off'))
        lines += ['']
    lines += table(rows, ('File', 'View', 'Level', 'Corner or mode', 'SHA-256 (first 16)'))
    lines += ['']
    lines += table(readbacks, ('File', 'How it was read back', 'Logs'))

    gaps = []
    for mode in ('func', 'shift'):
        gaps += [line.split(': ', 1)[1] for line in verdicts(logs, f'model_{mode}.log') if 'known gap' in line]
    if not gaps:
        raise SystemExit(f'handoff manifest: FAIL: the model logs of {product.top} report no gap at the reset ports')
    lines += ['', f'The known gaps of the top\'s timing model (``logs/{product.top}/model_func.log``,',
              f'``logs/{product.top}/model_shift.log``):', '']
    lines += [f'- {gap}' for gap in gaps]

    latency = [line.split() for line in open(os.path.join(logs, 'clock_latency.txt')).read().splitlines()
               if line.startswith('latency func')]
    if not latency:
        raise SystemExit(f'handoff manifest: FAIL: {logs}/clock_latency.txt gives no latency in func')
    lines += ['', 'Mean register latency of each clock on the final layout, as the standalone SDC',
              'files carry it (``func`` mode, in ns):', '']
    lines += table([(f'``{words[2]}``', words[3], f'{float(words[4]):.3f}') for words in latency],
                   ('Clock', 'Corner', 'Latency'))
    return lines + [''], len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dir', required=True)
    parser.add_argument('--commit', required=True)
    parser.add_argument('--product', nargs=4, action='append', required=True,
                        metavar=('TOP', 'PARTITION', 'TOP_MODULE', 'PARTITION_MODULE'),
                        help='levels of a product and the modules the flow builds them as')
    arguments = parser.parse_args()
    products = [Product(*words) for words in arguments.product]

    names = ' and '.join(product.top for product in products)
    lines = [f'Hand-off views of {names}', '=' * len(f'Hand-off views of {names}'), '',
             f'Built by ``make handoff`` from commit {arguments.commit}: the routed tops',
             'and partitions of that build. Every view below was read back once by the',
             'tool that uses it, and the make target stops at the first read-back that',
             'fails. The views of all products stand in this folder, each named after its',
             'level, and the logs of each product are in ``logs/`` under its top level.', '']
    count = 0
    for product in products:
        more, number = section(product, arguments.dir, os.path.join(arguments.dir, 'logs', product.top))
        lines += more
        count += number
    verdicts(os.path.join(arguments.dir, 'logs'), 'gds_library.log')
    lines += ['Notes', '-----', '',
              'The GDS files of all products can be read into one library. Where two of',
              'them have a cell of the same name (the kit\'s cells, vias and SRAMs, and a',
              'partition inside its top), its shapes and placements are the same in each',
              '(``logs/gds_library.log``).', '',
              'The GDS, netlists and SPEF files are copies of the levels\' final files,',
              'renamed where the product\'s levels differ from their modules.',
              'The SPEF was extracted by the flow\'s final stage in OpenROAD with the platform\'s',
              '``rcx_patterns.rules``, which is the same file as the kit\'s OpenRCX rules',
              'that sign-off uses, and with the via resistances of the technology LEF,',
              'which are the values that sign-off sets. It is the nominal extraction',
              '(``*C_UNIT 1 PF``). Sign-off scales the capacitance by 1.12 at its slow',
              'corner and by 0.88 at its fast one, and so do the Liberty models of both',
              'levels and the latency in the standalone SDC. Timing with these files',
              'unscaled at those corners reads faster at the slow corner and slower at',
              'the fast one than sign-off.', '',
              'The top\'s Liberty models were written as the partition\'s are, one corner',
              'a session, from the top\'s netlist with the partition\'s Liberty view of the',
              'same corner as its cells, the top\'s SPEF scaled to the corner, and the functional SDC without',
              'its driving cells. The partitions\' own parasitics are inside their views.',
              'The model leaves out the exceptions with ``-to`` (the clock crossing',
              'bounds between ``clk`` and ``ring_clk``), which time only paths inside',
              'the block. Under the standalone SDC its port slack at the slow and fast',
              'corners is within 20 ps of the netlist\'s in both modes',
              '(``model_func.log``, ``model_shift.log``), except at ``rst_n``',
              'and ``ring_rst_n``, and in ``shift`` at ``scan_en``. Their bounds ignore the',
              'clock latency, which the model has folded into its arcs, so the model',
              'reads those ports looser than the netlist. Check the reset wires and',
              'the scan enable on the netlist. Each product lists its gaps above.', '',
              'The standalone SDC files source nothing. Each port delay carries the mean',
              'register latency of its clock on the final layout, measured with the',
              'SPEF as the flow\'s clock tree report measures it, and each product lists',
              'its latencies above.',
              'A -max delay uses the slow corner\'s latency and a -min delay the fast',
              'corner\'s, so setup is timed with these files at the slow corner and',
              'hold at the fast one. Hold at the slow corner reads pessimistic by the',
              'difference of the two latencies. The project\'s SDC counts from one',
              'register\'s derated arrival where these files count from the mean, and the',
              'comparison in ``sdc_func.log`` and ``sdc_shift.log`` gives the',
              'range of that gap over the ports.', '']
    with open(os.path.join(arguments.dir, 'MANIFEST.rst'), 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'handoff manifest: {os.path.join(arguments.dir, "MANIFEST.rst")}, {count} files of {names}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
