#!/usr/bin/env python3
"""MANIFEST.rst of the hand-off folder, written once every view has been read back."""

import argparse
import hashlib
import os
import sys

CORNERS = ('slow', 'typical', 'fast')

# File, view, level, corner or mode, how it was read back, log
FILES = [
    ('rudp_sender.gds', 'GDS, partitions and SRAMs merged in', 'rudp_sender', '-',
     'KLayout: one top cell, four partitions and two SRAMs in it, 18 SRAMs in all, no empty cell', 'gds_rudp_sender.log'),
    ('rudp_channel.gds', 'GDS, SRAMs merged in', 'rudp_channel', '-',
     'KLayout: one top cell, four SRAMs in it, no empty cell', 'gds_rudp_channel.log'),
    ('rudp_sender.v', 'flat netlist, the top and the partition module', 'both', '-',
     'timer: linked with the kit\'s cells and SRAM alone, both SPEF files annotated; simulator: scan shift '
     'through all five chains', 'netlist.log'),
    ('rudp_sender.top.v', 'netlist of the top, partitions as cells', 'rudp_sender', '-',
     'router and timer: linked against the partition\'s LEF and Liberty', 'views_rudp_channel_slow.log'),
    ('rudp_sender.lef', 'abstract for floorplanning', 'rudp_sender', '-',
     'script: outline, pins on the edges, supplies on TopMetal2, obstructions; router: read and linked',
     'lef_rudp_sender.log'),
    ('rudp_channel.lef', 'abstract', 'rudp_channel', '-',
     'script: outline, pins on the edges, supplies on TopMetal1, obstructions; router: read and linked',
     'lef_rudp_channel.log'),
]
LIBERTY_READ = 'router and timer: read without a warning, linked where the level is a cell, pins equal to the LEF'
MODEL_CHECK = ('; timer: port slack under the standalone SDC within 20 ps of the netlist\'s in both modes, '
               'except the reset ports and, in shift, scan_en (see the notes)')
FILES += [(f'rudp_sender.{corner}.lib', 'Liberty timing model', 'rudp_sender', corner,
           LIBERTY_READ + (MODEL_CHECK if corner != 'typical' else ''),
           f'views_rudp_sender_{corner}.log') for corner in CORNERS]
FILES += [(f'rudp_channel.{corner}.lib', 'Liberty timing model', 'rudp_channel', corner, LIBERTY_READ,
           f'views_rudp_channel_{corner}.log') for corner in CORNERS]
FILES += [
    ('rudp_sender.spef', 'SPEF of the top\'s own nets, partitions as cells', 'rudp_sender', 'nominal',
     'timer: annotates every net of the top that has a load', 'netlist.log'),
    ('rudp_channel.spef', 'SPEF of the partition', 'rudp_channel', 'nominal',
     'timer: annotates every net with a load in each of the four instances', 'netlist.log'),
    ('rudp_sender.func.sdc', 'standalone constraints', 'rudp_sender', 'func',
     'timer: read on the top\'s netlist with nothing said, port slack compared with the project\'s SDC', 'sdc_func.log'),
    ('rudp_sender.shift.sdc', 'standalone constraints', 'rudp_sender', 'shift',
     'timer: read on the top\'s netlist with nothing said, port slack compared with the project\'s SDC', 'sdc_shift.log'),
]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dir', required=True)
    parser.add_argument('--commit', required=True)
    parser.add_argument('--latency', required=True)
    parser.add_argument('--logs', required=True)
    arguments = parser.parse_args()

    rows = []
    for name, view, level, corner, readback, log in FILES:
        path = os.path.join(arguments.dir, name)
        if not os.path.isfile(path):
            print(f'handoff manifest: FAIL: {path} is missing')
            return 1
        verdicts(arguments.logs, log)
        rows.append((f'``{name}``', view, level, corner, digest(path)))
    for log in ('scan.log', 'model_func.log', 'model_shift.log'):
        verdicts(arguments.logs, log)
    readbacks = [(f'``{name}``', readback, f'``logs/{log}``') for name, _, _, _, readback, log in FILES]

    latency = [line.split() for line in open(arguments.latency).read().splitlines() if line.startswith('latency func')]
    latency_rows = [(f'``{words[2]}``', words[3], f'{float(words[4]):.3f}') for words in latency]

    lines = ['Hand-off views of rudp_sender', '=============================', '',
             f'Built by ``make handoff`` from commit {arguments.commit}: the routed top',
             'and partition of that build. Every view below was read back once by the',
             'tool that uses it, and the make target stops at the first read-back that',
             'fails. The logs are in ``logs/``.', '',
             'Files', '-----', '']
    lines += table(rows, ('File', 'View', 'Level', 'Corner or mode', 'SHA-256 (first 16)'))
    lines += ['', 'Read-back', '---------', '']
    lines += table(readbacks, ('File', 'How it was read back', 'Log'))
    lines += ['', 'Notes', '-----', '',
              'The GDS, netlists and SPEF files are copies of the levels\' final files.',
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
              '(``logs/model_func.log``, ``logs/model_shift.log``), except at ``rst_n``',
              'and ``ring_rst_n``, and in ``shift`` at ``scan_en``. Their bounds ignore the',
              'clock latency, which the model has folded into its arcs, so the model',
              'reads those ports looser than the netlist. Check the reset wires and',
              'the scan enable on the netlist. The gaps:', '']
    gaps = []
    for mode in ('func', 'shift'):
        gaps += [line.split(': ', 1)[1] for line in open(os.path.join(arguments.logs, f'model_{mode}.log')).read().splitlines()
                 if 'known gap' in line]
    if not gaps:
        print('handoff manifest: FAIL: logs/model_func.log and logs/model_shift.log report no gap at the reset ports')
        return 1
    lines += [f'- {gap}' for gap in gaps]
    lines += ['',
              'The standalone SDC files source nothing. Each port delay carries the mean',
              'register latency of its clock on the final layout, measured with this',
              'SPEF as the flow\'s clock tree report measures it (``func`` mode, in ns):', '']
    lines += table(latency_rows, ('Clock', 'Corner', 'Latency'))
    lines += ['', 'A -max delay uses the slow corner\'s latency and a -min delay the fast',
              'corner\'s, so setup is timed with these files at the slow corner and',
              'hold at the fast one. Hold at the slow corner reads pessimistic by the',
              'difference of the two latencies. The project\'s SDC counts from one',
              'register\'s derated arrival where these files count from the mean, and the',
              'comparison in ``logs/sdc_func.log`` and ``logs/sdc_shift.log`` gives the',
              'range of that gap over the ports.', '']
    with open(os.path.join(arguments.dir, 'MANIFEST.rst'), 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'handoff manifest: {os.path.join(arguments.dir, "MANIFEST.rst")}, {len(rows)} files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
