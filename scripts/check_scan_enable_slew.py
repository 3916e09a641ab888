#!/usr/bin/env python3
"""Worst transition on scan_en's buffer tree in scan shift, at each corner, against the SDC's data limit."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from check_clock_slew import CheckError, commands


def data_limit(sdc):
    """Tightest set_max_transition on the whole design, in ns."""
    found = []
    for path, number, command in commands(sdc, set()):
        if not command.startswith('set_max_transition') or '-clock_path' in command:
            continue
        match = re.match(r'^set_max_transition\s+([\d.eE+-]+)\s+\[current_design\]$', command)
        if not match:
            raise CheckError(f'{path}:{number}: limit not read: {command}')
        found.append(float(match.group(1)))
    if not found:
        raise CheckError(f'{sdc} sets no set_max_transition on the design, so scan_en has no limit')
    return min(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--sdc', required=True, help='the scan shift mode SDC')
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True, metavar='CORNER=FILES')
    parser.add_argument('--spef', nargs='+', required=True, metavar='CORNER=FILE',
                        help='parasitics of each corner; none for a case without wires')
    parser.add_argument('--port', default='scan_en')
    parser.add_argument('--timer', required=True, help='command that runs an OpenROAD Tcl script')
    parser.add_argument('--threads', default='1')
    parser.add_argument('--work', required=True)
    arguments = parser.parse_args()

    try:
        limit = data_limit(arguments.sdc)
        corners = dict(item.split('=', 1) for item in arguments.liberty)
        spefs = dict(item.split('=', 1) for item in arguments.spef)
    except (CheckError, ValueError) as error:
        print(f'FAIL: {error}')
        print(f'scan-enable-slew {arguments.top}: FAIL')
        sys.exit(1)
    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scan_enable_slew.tcl')
    failed = 0
    for corner, libraries in corners.items():
        spef = spefs.get(corner, '')
        if not spef:
            print(f'FAIL: no parasitics given for {corner}')
            failed += 1
            continue
        log = os.path.join(arguments.work, f'{arguments.top}_{corner}.log')
        environment = dict(os.environ, THREADS=arguments.threads, LIBS=libraries,
                           NETLISTS=' '.join(arguments.netlist), TOP=arguments.top, SDC=arguments.sdc,
                           SPEF=spef, PORT=arguments.port, TREE_CELLS=r'^sg13g2_(buf|inv)_\d+$',
                           MODE='shift', CORNER=corner, LIMIT=str(limit))
        with open(log, 'w') as handle:
            status = subprocess.call(shlex.split(arguments.timer) + [script], env=environment,
                                     stdout=handle, stderr=subprocess.STDOUT)
        lines = open(log).read().splitlines()
        summary = [line for line in lines if line.startswith('scan_en slew ')]
        for line in lines:
            if line.startswith('OVER ') or line.startswith('FAIL'):
                print(line)
        if summary:
            print(f'{summary[-1]} ({"no parasitics" if spef == "none" else spef})')
        if status != 0 or len(summary) != 1:
            failed += 1
            print(f'FAIL: scan_en slew of {arguments.top} at {corner} '
                  f'{"over the limit" if summary else "was not measured"} (see {log})')
    if failed:
        print(f'scan-enable-slew {arguments.top}: FAIL')
        sys.exit(1)
    print(f'scan-enable-slew {arguments.top}: PASS')


if __name__ == '__main__':
    main()
