#!/usr/bin/env python3
"""Judge the SRAM read path tables of one routed level."""

import argparse
import sys

COLUMNS = ['macro', 'master', 'clock_arrival', 'capture_mean', 'captures', 'read_setup', 'read_hold',
           'lead', 'input_setup', 'input_hold', 'timed', 'tied', 'untimed']
FIGURES = ['clock_arrival', 'capture_mean', 'read_setup', 'read_hold', 'lead', 'input_setup', 'input_hold']
COUNTS = ['captures', 'timed', 'tied', 'untimed']


class TableError(Exception):
    pass


def read_table(path):
    """Rows of a table by macro; a figure the timer could not give is a fault."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f'cannot read {path}: {error}')
    rows = {}
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if header is None:
            if words != COLUMNS:
                raise TableError(f'{path}:{number}: header is not {" ".join(COLUMNS)}')
            header = words
            continue
        if len(words) != len(COLUMNS):
            raise TableError(f'{path}:{number}: row not read: {line}')
        row = dict(zip(COLUMNS, words))
        for name in FIGURES + COUNTS:
            if row[name] == '-':
                raise TableError(f'{path}:{number}: the timer found no {name} of {row["macro"]}')
            try:
                row[name] = float(row[name]) if name in FIGURES else int(row[name])
            except ValueError:
                raise TableError(f'{path}:{number}: {name} not read: {line}')
        if row['macro'] in rows:
            raise TableError(f'{path}:{number}: {row["macro"]} appears twice')
        rows[row['macro']] = row
    if header is None:
        raise TableError(f'{path}: no header')
    return rows


def expected_counts(items, srams):
    """{master: count} from MASTER=COUNT words, every SRAM master of the design description named."""
    counts = {}
    for item in items:
        master, _, count = item.partition('=')
        if not count.isdigit():
            raise TableError(f'expected count not read: {item}')
        counts[master] = int(count)
    unknown = sorted(set(counts) - set(srams))
    unlisted = sorted(set(srams) - set(counts))
    if unknown:
        raise TableError(f'{", ".join(unknown)} expected but not among the design description\'s SRAMs')
    if unlisted:
        raise TableError(f'no expected count for {", ".join(unlisted)} of the design description')
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level', required=True)
    parser.add_argument('--slow', required=True, help='table at the slow corner')
    parser.add_argument('--fast', required=True, help='table at the fast corner')
    parser.add_argument('--srams', nargs='*', default=[], help='SRAM masters of the design description')
    parser.add_argument('--expect', nargs='+', required=True, metavar='MASTER=COUNT')
    parser.add_argument('--margin', type=float, required=True, help='least read path setup slack, ns')
    parser.add_argument('--lead', type=float, nargs=2, metavar=('LOW', 'HIGH'),
                        help='bound on the lead at the slow corner, ns')
    parser.add_argument('--lead-plan', type=float, nargs=2, metavar=('LOW', 'HIGH'),
                        help='planned lead, reported against but not bound')
    arguments = parser.parse_args()

    faults = []
    notes = []
    try:
        counts = expected_counts(arguments.expect, arguments.srams)
        slow = read_table(arguments.slow)
        fast = read_table(arguments.fast)
    except TableError as error:
        print(f'FAIL: {error}')
        print(f'read-path {arguments.level}: FAIL')
        sys.exit(1)

    for corner, rows in (('slow', slow), ('fast', fast)):
        for master, count in counts.items():
            found = sum(1 for row in rows.values() if row['master'] == master)
            if found != count:
                faults.append(f'{corner}: {found} macros of {master}, the design description implies {count}')
        for row in rows.values():
            if row['master'] not in counts:
                faults.append(f'{corner}: {row["macro"]} is a {row["master"]}, which the level should not have')
    for name in sorted(set(slow) ^ set(fast)):
        faults.append(f'{name} is in one corner\'s table only')

    print(f'{"macro":40} {"read ns":>8} {"lead ns":>8} {"in setup":>9} {"in hold":>8} {"read hold":>9}')
    for name in sorted(set(slow) & set(fast)):
        late, early = slow[name], fast[name]
        print(f'{name:40} {late["read_setup"]:8.3f} {late["lead"]:8.3f} {late["input_setup"]:9.3f} '
              f'{early["input_hold"]:8.3f} {early["read_hold"]:9.3f}')
        if late['read_setup'] < arguments.margin:
            faults.append(f'{name}: read path margin {late["read_setup"]:.3f} ns, under {arguments.margin:.3f} ns')
        if arguments.lead and not arguments.lead[0] <= late['lead'] <= arguments.lead[1]:
            faults.append(f'{name}: lead {late["lead"]:.3f} ns outside {arguments.lead[0]:.3f} '
                          f'to {arguments.lead[1]:.3f} ns')
        if arguments.lead_plan and not arguments.lead_plan[0] <= late['lead'] <= arguments.lead_plan[1]:
            notes.append(f'{name}: lead {late["lead"]:.3f} ns outside the planned {arguments.lead_plan[0]:.3f} '
                         f'to {arguments.lead_plan[1]:.3f} ns (reported only)')
        if late['input_setup'] < 0:
            faults.append(f'{name}: input setup slack {late["input_setup"]:.3f} ns at the slow corner')
        if early['input_hold'] < 0:
            faults.append(f'{name}: input hold slack {early["input_hold"]:.3f} ns at the fast corner')
        if early['read_hold'] < 0:
            faults.append(f'{name}: read path hold slack {early["read_hold"]:.3f} ns at the fast corner')
        for corner, row in (('slow', late), ('fast', early)):
            if row['captures'] == 0:
                faults.append(f'{name}: no capture register at the {corner} corner')
            if row['timed'] == 0:
                faults.append(f'{name}: no input pin timed at the {corner} corner')
            if row['untimed']:
                faults.append(f'{name}: {row["untimed"]} input pins neither tied nor timed at the {corner} corner')

    for line in notes:
        print(line)
    for line in faults:
        print(f'FAIL: {line}')
    if faults:
        print(f'read-path {arguments.level}: FAIL')
        sys.exit(1)
    print(f'read-path {arguments.level}: PASS, {len(slow)} macros, worst margin '
          f'{min(row["read_setup"] for row in slow.values()) if slow else float("nan"):.3f} ns')


if __name__ == '__main__':
    main()
