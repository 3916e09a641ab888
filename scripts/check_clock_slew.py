#!/usr/bin/env python3
"""Clock slew of one level against its SDCs' set_max_transition -clock_path."""

import argparse
import os
import re
import shlex
import subprocess
import sys


class CheckError(Exception):
    pass


def commands(path, seen):
    """Tcl commands of an SDC and of the files that it sources, continuations joined."""
    if path in seen:
        return []
    seen.add(path)
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error}')
    text = text.replace('\\\n', ' ')
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        for command in re.split(r';(?![^\[]*\])', line):
            command = command.strip()
            if not command or command.startswith('#'):
                continue
            words = command.split()
            if words[0] == 'source':
                sourced = words[-1]
                if '$' in sourced or '[' in sourced:
                    raise CheckError(f'{path}:{number}: sourced file {sourced} not read')
                found += commands(sourced, seen)
            else:
                found.append((path, number, command))
    return found


def clock_limits(sdc_files):
    """{clock name or '*': limit in ns} from set_max_transition -clock_path."""
    limits = {}
    for sdc in sdc_files:
        for path, number, command in commands(sdc, set()):
            if not command.startswith('set_max_transition') or '-clock_path' not in command:
                continue
            match = re.match(r'^set_max_transition\s+(?:-\w+\s+)*?([\d.eE+-]+)\s+(.*)$', command)
            if not match:
                raise CheckError(f'{path}:{number}: limit not read: {command}')
            value = float(match.group(1))
            rest = match.group(2)
            if re.search(r'\[all_clocks\]', rest):
                names = ['*']
            else:
                clocks = re.search(r'\[get_clocks\s+(\{[^}]*\}|\S+?)\]', rest)
                if not clocks:
                    raise CheckError(f'{path}:{number}: clocks of the limit not read: {command}')
                names = clocks.group(1).strip('{}').split()
            for name in names:
                limits[name] = min(value, limits.get(name, value))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--top', required=True)
    parser.add_argument('--sdc', nargs='+', required=True, metavar='MODE=FILE')
    parser.add_argument('--netlist', nargs='+', default=[])
    parser.add_argument('--liberty', nargs='+', default=[], metavar='CORNER=FILES')
    parser.add_argument('--spef', nargs='*', default=[], metavar='CORNER=FILE')
    parser.add_argument('--tree', default='0')
    parser.add_argument('--timer', help='command that runs an OpenROAD Tcl script')
    parser.add_argument('--threads', default='4')
    parser.add_argument('--work', required=True)
    arguments = parser.parse_args()

    try:
        modes = dict(item.split('=', 1) for item in arguments.sdc)
        limits = {mode: clock_limits([sdc]) for mode, sdc in modes.items()}
    except (CheckError, ValueError) as error:
        print(f'FAIL: {error}')
        sys.exit(1)
    unset = [f'{mode} ({sdc})' for mode, sdc in modes.items() if not limits[mode]]
    if unset:
        for item in unset:
            print(f'FAIL: mode {item} sets no set_max_transition -clock_path, so its clock slew has no limit')
        print(f'clock-slew {arguments.top}: FAIL')
        sys.exit(1)

    corners = dict(item.split('=', 1) for item in arguments.liberty)
    spefs = dict(item.split('=', 1) for item in arguments.spef)
    if not corners or not arguments.netlist or not arguments.timer:
        print('FAIL: a clock path limit is set, but no netlist, Liberty or timer was given to measure it')
        sys.exit(1)
    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_slew.tcl')
    failed = 0
    for mode, sdc in modes.items():
        for corner, libraries in corners.items():
            log = os.path.join(arguments.work, f'{arguments.top}_{mode}_{corner}.log')
            environment = dict(os.environ, THREADS=arguments.threads, LIBS=libraries,
                               NETLISTS=' '.join(arguments.netlist), TOP=arguments.top, SDC=sdc,
                               TREE=arguments.tree, SPEF=spefs.get(corner, ''), MODE=mode, CORNER=corner,
                               LIMITS=' '.join(f'{name} {value}' for name, value in limits[mode].items()))
            with open(log, 'w') as handle:
                status = subprocess.call(shlex.split(arguments.timer) + [script], env=environment,
                                         stdout=handle, stderr=subprocess.STDOUT)
            lines = open(log).read().splitlines()
            summary = [line for line in lines if line.startswith('clock slew ')]
            for line in lines:
                if line.startswith('OVER ') or line.startswith('FAIL'):
                    print(line)
            if status != 0 or not summary:
                failed += 1
                print(f'FAIL: clock slew of {arguments.top} {mode} {corner} '
                      f'{"over the limit" if summary else "did not run"} (see {log})')
            if summary:
                print(summary[-1])
    if failed:
        print(f'clock-slew {arguments.top}: FAIL')
        sys.exit(1)
    print(f'clock-slew {arguments.top}: PASS')


if __name__ == '__main__':
    main()
