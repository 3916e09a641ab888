#!/usr/bin/env python3
"""Clock balance of the flat design at each corner.

Reads the clock tables that flat timing writes in functional mode and checks
each partition's register mean against the top's own, the spread of every
clk register at the slow corner, and the top's own mean against the
latency that the hand-off gives the chip. A product whose top mean is a
figure of its own hand-off gives --top-mean-unbound, and the mean is then
reported without a bound.
"""

import argparse
import re
import sys

ROW = re.compile(r'^(\S+)\s+(\S+)\s+(registers|macros)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$')


class CheckError(Exception):
    pass


def read_table(path, clock):
    """Rows of one clock's table: owner -> (pins, min, mean, max)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}')
    header = None
    for number, line in enumerate(lines):
        if re.match(r'^clock\s+registers of\s+pins\s+min ns\s+mean ns\s+max ns\s+skew ns$', line):
            header = number
            break
    if header is None:
        raise CheckError(f'{path}: no clock table')
    rows = {}
    for line in lines[header + 1:]:
        if not line.strip():
            break
        match = ROW.match(line.strip())
        if not match:
            raise CheckError(f'{path}: clock table line not read: {line}')
        name, owner, kind, pins, low, mean, high, _ = match.groups()
        if name == clock and kind == 'registers':
            rows[owner] = (int(pins), float(low), float(mean), float(high))
    if not rows:
        raise CheckError(f'{path}: no register rows of {clock}')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--report', action='append', required=True, metavar='CORNER=PATH',
                        help='flat timing report of one corner')
    parser.add_argument('--top', required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--partitions', nargs='+', required=True)
    parser.add_argument('--top-mean', action='append', default=[], metavar='CORNER=NS',
                        help="the top's own mean register arrival that the hand-off gives")
    parser.add_argument('--mean-tolerance', type=float)
    parser.add_argument('--top-mean-unbound', action='store_true',
                        help="report the top's own mean at every corner without a bound")
    parser.add_argument('--offset-limit', type=float, required=True)
    parser.add_argument('--spread-limit', type=float, required=True)
    parser.add_argument('--spread-corner', default='slow')
    args = parser.parse_args()

    faults = []
    try:
        reports = dict(item.split('=', 1) for item in args.report)
        if args.top_mean_unbound == bool(args.top_mean or args.mean_tolerance is not None):
            raise CheckError("the top's own mean takes either --top-mean with --mean-tolerance "
                             'or --top-mean-unbound')
        if args.top_mean and args.mean_tolerance is None:
            raise CheckError('--top-mean is given without --mean-tolerance')
        handed = {corner: float(value) for corner, value in (item.split('=', 1) for item in args.top_mean)}
        if not args.top_mean_unbound and set(handed) != set(reports):
            raise CheckError(f'corners of the reports ({", ".join(sorted(reports))}) and of the top means '
                             f'({", ".join(sorted(handed))}) differ')
        if args.spread_corner not in reports:
            raise CheckError(f'no report of the {args.spread_corner} corner for the spread')
        print(f'{"corner":8} {"top mean":>9} {"handed":>7} {"shift":>7} '
              + ' '.join(f'{name:>11}' for name in args.partitions) + f' {"spread":>7}')
        for corner in sorted(reports):
            rows = read_table(reports[corner], args.clock)
            for owner in [args.top, 'flat', *args.partitions]:
                if owner not in rows:
                    raise CheckError(f'{reports[corner]}: no {args.clock} register row of {owner}')
            top_mean = rows[args.top][2]
            offsets = [rows[name][2] - top_mean for name in args.partitions]
            spread = rows['flat'][3] - rows['flat'][1]
            if args.top_mean_unbound:
                bound = f'{"unbound":>15}'
            else:
                shift = top_mean - handed[corner]
                bound = f'{handed[corner]:7.3f} {shift:+7.3f}'
            print(f'{corner:8} {top_mean:9.3f} {bound} '
                  + ' '.join(f'{offset:+11.3f}' for offset in offsets) + f' {spread:7.3f}')
            if not args.top_mean_unbound and abs(shift) > args.mean_tolerance:
                faults.append(f"{corner}: the top's own mean {top_mean:.3f} ns is {shift:+.3f} ns from the "
                              f'{handed[corner]:.3f} ns of the hand-off (at most {args.mean_tolerance:.2f})')
            for name, offset in zip(args.partitions, offsets):
                if abs(offset) > args.offset_limit:
                    faults.append(f"{corner}: {name} registers {offset:+.3f} ns from the top's own mean "
                                  f'(at most {args.offset_limit:.2f})')
            if corner == args.spread_corner and spread > args.spread_limit:
                faults.append(f'{corner}: {args.clock} registers spread over {spread:.3f} ns '
                              f'(at most {args.spread_limit:.2f})')
    except CheckError as error:
        faults.append(str(error))
    for fault in faults:
        print(f'FAIL: {fault}')
    print(f'clock balance: {"FAIL" if faults else "PASS"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
