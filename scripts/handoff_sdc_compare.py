#!/usr/bin/env python3
"""Port slack of two handoff_sdc_check.tcl runs compared, setup at slow and hold at fast."""

import argparse
import re
import sys

# The project's SDC counts from one register's derated arrival, late for a
# setup check and early for a hold check, where the standalone file has the
# mean. Their gap is the derate on the latency, plus this much for the
# reference register's own offset from the mean.
OFFSET_NS = 0.015


class CompareError(Exception):
    pass


def read_table(path):
    ports = {}
    said = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f'cannot read {path}: {error}')
    for line in lines:
        words = line.split()
        if words[:1] == ['said']:
            said.append(line[5:])
        elif words[:1] == ['fault']:
            raise CompareError(f'{path}: {line[6:]}')
        elif words[:1] == ['port'] and len(words) == 3 and words[2] == 'clock':
            ports[words[1]] = None
        elif words[:1] == ['port'] and len(words) == 6:
            ports[words[1]] = {'direction': words[2], 'max': words[3], 'min': words[4], 'held': words[5] == 'held'}
        else:
            raise CompareError(f'{path}: unexpected line {line}')
    if not ports:
        raise CompareError(f'{path} lists no port')
    return ports, said


def message_ids(said):
    return {match.group(1) for line in said for match in [re.search(r'\[(?:WARNING|ERROR) (\S+)\]', line)] if match}


def latency_range(path, mode):
    values = {'slow': [], 'fast': []}
    for line in open(path).read().splitlines():
        words = line.split()
        if words[:2] == ['latency', mode] and len(words) == 5:
            values[words[3]].append(float(words[4]))
    if not values['slow'] or not values['fast']:
        raise CompareError(f'{path} has no slow and fast latency in {mode}')
    return {corner: max(times) for corner, times in values.items()}


def derate(path):
    text = open(path).read()
    late = re.search(r'^set_timing_derate -late (\S+) -cell_delay', text, re.M)
    if not late:
        raise CompareError(f'{path} sets no late cell derate')
    return float(late.group(1)) - 1.0


def compare(arguments):
    lines = []
    faults = []
    if arguments.allowed is None:
        allowed = {corner: derate(arguments.sdc) * latency + OFFSET_NS
                   for corner, latency in latency_range(arguments.latency, arguments.mode).items()}
    else:
        allowed = {'slow': arguments.allowed, 'fast': arguments.allowed}
    mine_label, theirs_label = arguments.labels
    for corner, side, check in (('slow', 'max', 'setup'), ('fast', 'min', 'hold')):
        project, project_said = read_table(getattr(arguments, f'project_{corner}'))
        handoff, handoff_said = read_table(getattr(arguments, f'handoff_{corner}'))
        if any('[ERROR' in line for line in handoff_said):
            faults.append(f'reading the standalone SDC at the {corner} corner gave an error')
        new = sorted(message_ids(handoff_said) - message_ids(project_said))
        for line in handoff_said:
            if any(f' {name}]' in line for name in new):
                faults.append(f'reading the standalone SDC at the {corner} corner said: {line}')
        if set(project) != set(handoff):
            faults.append(f'the two tables at the {corner} corner list other ports')
            continue
        for name in arguments.known:
            if name not in project:
                faults.append(f'known gap {name} is no port')

        gaps = []
        untimed = []
        for name in sorted(project):
            if project[name] is None or handoff[name] is None:
                if project[name] is not handoff[name]:
                    faults.append(f'{name} is a clock port under one SDC only')
                continue
            mine, theirs = handoff[name][side], project[name][side]
            if mine == 'none' or theirs == 'none':
                if mine != theirs:
                    faults.append(f'{name}: {check} slack {mine_label} {mine}, {theirs_label} {theirs}')
                elif side == 'max' and not handoff[name]['held']:
                    faults.append(f'{name} has no {check} path and no constant ({mine_label})')
                else:
                    untimed.append(name + (' (held)' if handoff[name]['held'] else ''))
                continue
            gaps.append((float(mine) - float(theirs), name, float(theirs), float(mine)))
        if not gaps:
            faults.append(f'no port has a {check} path at the {corner} corner')
            continue
        gaps.sort()
        known = [gap for gap in gaps if gap[1] in arguments.known]
        gaps = [gap for gap in gaps if gap[1] not in arguments.known]
        worst_project = min(gaps, key=lambda gap: gap[2])
        worst_handoff = min(gaps, key=lambda gap: gap[3])
        lines.append(f'{arguments.mode} {check} at {corner}: {len(gaps)} ports compared, {mine_label} minus '
                     f'{theirs_label} from {gaps[0][0]:+.3f} ns ({gaps[0][1]}) to {gaps[-1][0]:+.3f} ns ({gaps[-1][1]}), '
                     f'allowed {allowed[corner]:.3f} ns')
        lines.append(f'{arguments.mode} {check} at {corner}: worst port slack, {theirs_label} {worst_project[2]:.3f} ns '
                     f'({worst_project[1]}), {mine_label} {worst_handoff[3]:.3f} ns ({worst_handoff[1]})')
        for gap, name, theirs, mine in known:
            lines.append(f'{arguments.mode} {check} at {corner}: known gap at {name}, {mine_label} {mine:.3f} ns, '
                         f'{theirs_label} {theirs:.3f} ns')
        if untimed:
            lines.append(f'{arguments.mode} {check} at {corner}: no path under either SDC: {", ".join(untimed)}')
        for gap, name, theirs, mine in gaps:
            if abs(gap) > allowed[corner]:
                faults.append(f'{name}: {check} slack {mine_label} {mine:.3f} ns, {theirs_label} {theirs:.3f} ns')
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--sdc', required=True, help='the standalone SDC, for its derate')
    parser.add_argument('--latency', required=True)
    parser.add_argument('--labels', nargs=2, default=['standalone', 'project'],
                        metavar=('HANDOFF', 'PROJECT'), help='names of the two sides in the report')
    parser.add_argument('--allowed', type=float, help='largest gap in ns, in place of the derate on the latency')
    parser.add_argument('--known', nargs='*', default=[], help='ports whose gap is reported and not judged')
    for source in ('project', 'handoff'):
        for corner in ('slow', 'fast'):
            parser.add_argument(f'--{source}-{corner}', required=True, metavar='TABLE')
    arguments = parser.parse_args()
    try:
        lines, faults = compare(arguments)
    except CompareError as error:
        lines, faults = [], [str(error)]
    for line in lines:
        print(f'handoff sdc: {line}')
    for fault in faults[:20]:
        print(f'FAIL: {fault}')
    if len(faults) > 20:
        print(f'FAIL: and {len(faults) - 20} more')
    print(f'handoff sdc {arguments.mode}, {arguments.labels[0]}: {"FAIL" if faults else "PASS"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
