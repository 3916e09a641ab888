#!/usr/bin/env python3
"""SRAM power with each access counted once, beside sign-off's power figure.

The kit's SRAM models give the energy of a clock edge by the state of
the port's enables, for example 58.9 pJ "when A_MEN & A_WEN & !A_REN".
Sign-off's power analysis weights such a state by the product of each
pin's own duty cycle, as if the pins were independent. The SRAM wrapper
ties A_MEN and A_WEN to one net, and B_MEN and B_REN to another, so a
write that takes a quarter of the cycles is counted at a sixteenth.

This check takes sign-off's own figures: the workload's activity of each
SRAM pin, the final layout's nets, and power_mw. For every internal
power entry of an SRAM whose condition names pins that share a net, it
computes the state's probability twice, with each pin as its own
variable (as sign-off counts it) and with each net as one variable (as
the design is), and adds the difference, times the energy and the rate
of the edge, to power_mw. Nets that differ stay independent, as before.
A top adds each partition instance's correction from that partition's
own result, as sign-off adds the partition's own power.

The result is compared with the level's power_mw goal. It fails where
the corrected figure is over the goal, and where any figure it needs is
missing or cannot be read.
"""

import argparse
import itertools
import json
import re
import sys
import tomllib

SRAM_PREFIX = 'RM_IHPSG13_'


class Failure(Exception):
    pass


def group_body(text, open_brace):
    """Text inside the braces that open at open_brace."""
    depth = 0
    for position in range(open_brace, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:position]
    raise Failure('unbalanced braces')


def read_liberty(path):
    """Master name and, per pin, its internal power entries:
    (when, rise energy, fall energy) in pJ. An entry with a table rather
    than one value has None for its energy."""
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if cell is None:
        raise Failure(f'{path}: no cell')
    if re.search(r'internal_power\s+unit\s*:\s*"1e-12 \* J/toggle', open(path).read()) is None:
        raise Failure(f'{path}: the internal power unit is not 1e-12 J a toggle')
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', text):
        body = group_body(text, match.end() - 1)
        entries = []
        for group in re.finditer(r'\binternal_power\s*\(\s*\)\s*\{', body):
            block = group_body(body, group.end() - 1)
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', block)
            energies = []
            for kind in ('rise_power', 'fall_power'):
                table = re.search(kind + r'\s*\([^)]*\)\s*\{', block)
                if table is None:
                    energies.append(0.0)
                    continue
                values = re.search(r'values\s*\(([^)]*)\)', group_body(block, table.end() - 1))
                numbers = [value for value in re.split(r'[,\s"\\]+', values.group(1)) if value] if values else []
                energies.append(float(numbers[0]) if len(numbers) == 1 else None)
            entries.append((when.group(1) if when else None, energies[0], energies[1]))
        pins[re.sub(r'\[.*', '', match.group(1))] = entries
    if not pins:
        raise Failure(f'{path}: no pins read')
    return cell.group(1), pins


def literals(expression):
    return sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))


def probability(expression, variable_of, chance):
    """Probability that the condition holds, where each pin stands for the
    variable variable_of[pin], the variables being independent with
    P(1) = chance[variable]."""
    pins = literals(expression)
    variables = sorted(set(variable_of[pin] for pin in pins))
    python = expression.replace('!', ' not ').replace('&', ' and ').replace('|', ' or ')
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(variables)):
        assignment = dict(zip(variables, values))
        scope = {pin: bool(assignment[variable_of[pin]]) for pin in pins}
        if eval(python, {'__builtins__': {}}, scope):
            weight = 1.0
            for variable, value in assignment.items():
                weight *= chance[variable] if value else 1.0 - chance[variable]
            total += weight
    return total


def read_def(path):
    """Instances with their masters, and the net of each instance pin."""
    masters = {}
    net_of = {}
    section = None
    statement = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('COMPONENTS '):
                section = 'components'
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('END COMPONENTS') or stripped.startswith('END NETS'):
                section = None
                continue
            if section is None:
                continue
            statement += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            words = statement.split()
            statement = ''
            if len(words) < 3 or words[0] != '-':
                continue
            if section == 'components':
                masters[words[1]] = words[2]
            else:
                for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', ' '.join(words[2:])):
                    net_of[(instance, pin)] = words[1]
    if not masters or not net_of:
        raise Failure(f'{path}: no components or no nets read')
    return masters, net_of


def read_activity(path):
    """Transitions a second and duty cycle of each pin, as the workload gave them."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f'{path}: no activity read')
    return activity


def level_correction(def_path, activity_path, liberty_paths):
    libraries = dict(read_liberty(path) for path in liberty_paths)
    masters, net_of = read_def(def_path)
    activity = read_activity(activity_path)
    rows = []
    for instance, master in sorted(masters.items()):
        if not master.startswith(SRAM_PREFIX):
            continue
        if master not in libraries:
            raise Failure(f'{instance}: no Liberty given for {master}')
        name = instance.replace('\\', '')
        extra = 0.0
        counted = 0.0
        for pin, entries in libraries[master].items():
            for when, rise, fall in entries:
                if when is None:
                    continue
                pins = literals(when)
                nets = {p: net_of.get((instance, p)) for p in pins}
                if None in nets.values():
                    raise Failure(f'{name}: pin {", ".join(p for p, n in nets.items() if n is None)} is on no net')
                if len(set(nets.values())) == len(pins):
                    continue
                if rise is None or fall is None:
                    raise Failure(f'{name} {pin}: a table under "{when}" on tied pins; only scalar energies are read')
                duty = {}
                for p in pins:
                    key = f'{instance}.{p}'
                    if key not in activity:
                        raise Failure(f'{name}: no activity for pin {p}')
                    duty[p] = activity[key][1]
                edge = f'{instance}.{pin}'
                if edge not in activity:
                    raise Failure(f'{name}: no activity for pin {pin}')
                edges = activity[edge][0] / 2.0
                by_net = {}
                for p in pins:
                    by_net.setdefault(nets[p], duty[p])
                independent = probability(when, {p: p for p in pins}, duty)
                tied = probability(when, nets, by_net)
                counted += independent * (rise + fall) * edges * 1e-12
                extra += (tied - independent) * (rise + fall) * edges * 1e-12
        rows.append({'instance': name, 'master': master, 'counted_mw': counted * 1e3, 'added_mw': extra * 1e3})
    if not rows:
        raise Failure(f'{def_path}: no SRAM instances')
    return rows


def check_instances(path, rows):
    """Sign-off's own figure for each SRAM must hold the tied states as this
    check counts them under independent pins, and no more than half of
    what it adds: a sign-off that counted the tied enables as one would
    otherwise be counted twice here. Only additions of 5% or more of the
    SRAM's figure are held to the second bound."""
    internal = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if 'instance' not in header or 'internal_w' not in header:
            raise Failure(f'{path}: no instance and internal_w columns')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) == len(header):
                internal[fields[header.index('instance')].replace('\\', '')] = float(fields[header.index('internal_w')]) * 1e3
    for row in rows:
        if row['instance'] not in internal:
            raise Failure(f'{path}: no power for {row["instance"]}')
        figure = internal[row['instance']]
        row['signoff_internal_mw'] = figure
        if figure < row['counted_mw'] * 0.99:
            raise Failure(f'{row["instance"]}: sign-off gives {figure:.3f} mW of internal power, under the '
                          f'{row["counted_mw"]:.3f} mW that its tied states take when weighted as independent pins')
        # An addition under 5% of the SRAM's own figure (the FIFO's macros,
        # enabled on nearly every cycle) moves little even if counted twice
        if row['added_mw'] > 0.05 * figure and figure > row['counted_mw'] + row['added_mw'] / 2:
            raise Failure(f'{row["instance"]}: sign-off gives {figure:.3f} mW of internal power, more than half of the '
                          f'{row["added_mw"]:.3f} mW that this check would add over the independent weighting '
                          f'({row["counted_mw"]:.3f} mW): sign-off may count the tied enables as one already')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='def_path', required=True, help='final layout of the level')
    parser.add_argument('--activity', required=True, help="sign-off's workload activity of the level")
    parser.add_argument('--report', required=True, help="sign-off's report.json of the level")
    parser.add_argument('--instances', required=True, help="sign-off's power of each instance (power/instances.tsv)")
    parser.add_argument('--limits', required=True, help='the level\'s limits, with the power_mw goal')
    parser.add_argument('--liberty', nargs='+', required=True, help='SRAM views at the power corner')
    parser.add_argument('--block', nargs=3, action='append', default=[], metavar=('MASTER', 'INSTANCES', 'RESULT'),
                        help="a partition master, its instance count here, and its own result of this check")
    parser.add_argument('--out', required=True, help='result, JSON')
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
        power = report.get('figures', {}).get('power_mw')
        if not isinstance(power, (int, float)):
            raise Failure(f'{arguments.report}: no power_mw')
        limits = tomllib.load(open(arguments.limits, 'rb'))
        goals = [goal for goal in limits.get('goal', []) if goal.get('figure') == 'power_mw' and 'max' in goal]
        if len(goals) != 1:
            raise Failure(f'{arguments.limits}: {len(goals)} power_mw goals with a max')
        goal = float(goals[0]['max'])
        rows = level_correction(arguments.def_path, arguments.activity, arguments.liberty)
        check_instances(arguments.instances, rows)
        added = sum(row['added_mw'] for row in rows)
        blocks = []
        for master, count, path in arguments.block:
            block = json.load(open(path))
            masters, _ = read_def(arguments.def_path)
            placed = sum(1 for name in masters.values() if name == master)
            if placed != int(count):
                raise Failure(f'{arguments.def_path}: {placed} instances of {master}, expected {count}')
            blocks.append({'master': master, 'instances': placed, 'added_mw_each': block['added_mw']})
            added += placed * block['added_mw']
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f'macro power: FAIL: {error}')
        return 1

    result = {'level': arguments.level, 'signoff_power_mw': power, 'added_mw': added, 'power_mw': power + added,
              'goal_mw': goal, 'srams': rows, 'blocks': blocks}
    with open(arguments.out, 'w') as handle:
        json.dump(result, handle, indent=1)
    for row in rows:
        print(f'macro power: {arguments.level} {row["instance"]} ({row["master"]}): tied-enable states counted '
              f'{row["counted_mw"]:.3f} mW, {row["added_mw"]:+.3f} mW with each net as one variable')
    for block in blocks:
        print(f'macro power: {arguments.level} {block["instances"]} x {block["master"]}: {block["added_mw_each"]:+.3f} mW each, from its own level')
    verdict = 'PASS' if power + added <= goal else 'FAIL'
    print(f'macro power: {arguments.level} sign-off power_mw {power:.2f} mW, {added:+.2f} mW for the SRAMs\' tied enables, '
          f'{power + added:.2f} mW against the goal of {goal:.2f} mW: {verdict}')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
