#!/usr/bin/env python3
"""Standalone SDC of one mode, with the clock latency written into the port delays."""

import argparse
import os
import re
import sys

HELPER = '/opt/signoff/sdc.tcl'
COMMANDS = {
    'create_clock', 'create_generated_clock', 'set_clock_uncertainty', 'set_clock_latency',
    'set_clock_transition', 'set_case_analysis', 'set_load', 'set_driving_cell', 'set_input_transition',
    'set_timing_derate', 'set_input_delay', 'set_output_delay', 'set_max_delay', 'set_min_delay',
    'set_false_path', 'set_multicycle_path', 'set_clock_groups', 'set_disable_timing',
    'set_max_transition', 'set_max_capacitance', 'set_max_fanout',
}
NUMBER = re.compile(r'^-?\d+(\.\d*)?$')
REFERENCE = re.compile(r'^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$')
VARIABLE = re.compile(r'^set\s+(\w+)\s+(\S+)$')
PORT_DELAY = re.compile(r'^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*?)\s+(\[.*\])$')


class SdcError(Exception):
    pass


def logical_lines(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SdcError(f'cannot read {path}: {error}')
    text = re.sub(r'\\\n\s*', ' ', text)
    return [(path, number, line.strip()) for number, line in enumerate(text.split('\n'), 1)]


def expand(path, root):
    """Lines of the file with every project file that it sources in place."""
    lines = []
    for origin, number, line in logical_lines(path):
        match = re.match(r'^source\s+(\S+)$', line)
        if not match:
            lines.append((origin, number, line))
            continue
        target = match.group(1)
        if target == HELPER:
            lines.append((origin, number, '#helper'))
        elif not os.path.isabs(target):
            lines.extend(expand(os.path.join(root, target), root))
        else:
            raise SdcError(f'{origin}:{number}: sources {target}, which is outside the project')
    return lines


class Converter:
    def __init__(self, latency, mode):
        self.latency = latency
        self.mode = mode
        self.variables = {}
        self.references = {}
        self.clocks_used = set()

    def delay(self, origin, number, command, reference, options, target):
        if reference not in self.references:
            raise SdcError(f'{origin}:{number}: ${reference} is not set from at_mean_arrival')
        clock = self.references[reference]
        words = self.substitute(origin, number, options).split()
        sides = [word for word in words if word in ('-max', '-min')]
        values = [word for word in words if NUMBER.match(word)]
        others = [word for word in words if word not in sides and word not in values]
        if len(sides) != 1 or len(values) != 1 or any(word != '-add_delay' for word in others):
            raise SdcError(f'{origin}:{number}: expected one of -max or -min, one budget and at most -add_delay')
        side, budget = sides[0], float(values[0])
        key = (self.mode, clock, 'slow' if side == '-max' else 'fast')
        if key not in self.latency:
            raise SdcError(f'{origin}:{number}: no {key[2]} latency of {clock} in {self.mode}')
        sign = 1 if command == 'set_input_delay' else -1
        value = budget + sign * self.latency[key]
        self.clocks_used.add(clock)
        extra = ' -add_delay' if '-add_delay' in others else ''
        return f'{command} -clock {clock} {side} {value:.3f}{extra} {target}'

    def substitute(self, origin, number, text):
        def value(match):
            name = match.group(1)
            if name not in self.variables:
                raise SdcError(f'{origin}:{number}: ${name} is not a number set earlier')
            return self.variables[name]
        return re.sub(r'\$(\w+)', value, text)

    def line(self, origin, number, line):
        """The line as the standalone file has it, or None where it is dropped."""
        if line == '#helper':
            return None
        match = REFERENCE.match(line)
        if match:
            self.references[match.group(1)] = match.group(2)
            return None
        match = VARIABLE.match(line)
        if match:
            if not NUMBER.match(match.group(2)):
                raise SdcError(f'{origin}:{number}: {match.group(1)} is set to {match.group(2)}, not a number')
            self.variables[match.group(1)] = match.group(2)
            return None
        match = PORT_DELAY.match(line)
        if match:
            return self.delay(origin, number, *match.groups())
        command = line.split()[0]
        if command not in COMMANDS:
            raise SdcError(f'{origin}:{number}: {command} is not a constraint that this script knows')
        result = self.substitute(origin, number, line)
        if '{*}' in result or 'at_mean_arrival' in result or '[source' in result:
            raise SdcError(f'{origin}:{number}: {line} still depends on the helper')
        return result


def convert(lines, converter):
    """Blocks of comments and commands. A block whose commands are all dropped
    goes with its comments."""
    out = []
    block = []
    commands = kept = 0

    def flush():
        nonlocal block, commands, kept
        if kept or not commands:
            out.extend(block)
        block, commands, kept = [], 0, 0

    for origin, number, line in lines:
        if not line:
            flush()
            out.append('')
        elif line.startswith('#') and line != '#helper':
            block.append(line)
        else:
            commands += 1
            result = converter.line(origin, number, line)
            if result is not None:
                block.append(result)
                kept += 1
    flush()
    text = '\n'.join(out)
    return re.sub(r'\n{3,}', '\n\n', text).strip('\n') + '\n'


def read_latency(path):
    latency = {}
    references = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SdcError(f'cannot read {path}: {error}')
    for line in lines:
        words = line.split()
        if line.startswith('#'):
            continue
        if len(words) == 5 and words[0] == 'latency':
            latency[tuple(words[1:4])] = float(words[4])
        elif len(words) == 4 and words[0] == 'reference':
            references[tuple(words[1:3])] = words[3]
        elif words:
            raise SdcError(f'{path}: unexpected line {line}')
    if not latency:
        raise SdcError(f'{path} gives no latency')
    return latency, references


def header(arguments, converter, latency, sources):
    clocks = sorted(converter.clocks_used)
    rows = [f'#   {clock:<10} {latency[(arguments.mode, clock, "slow")]:.3f} ns slow, '
            f'{latency[(arguments.mode, clock, "fast")]:.3f} ns fast' for clock in clocks]
    return '\n'.join([
        f'# {arguments.top}, {arguments.mode} mode, standalone constraints of the hand-off',
        f'# Generated by scripts/handoff_sdc.py at commit {arguments.commit}.',
        '# Edit its sources instead:',
        *[f'#   {source}' for source in sources],
        '#',
        "# The project's budgets count from the mean clock arrival at the top's own",
        '# registers. Here that latency is a plain number in each port delay. It was',
        '# measured on the final layout with the hand-off SPEF scaled to each corner',
        '# as sign-off reads it (capacitance 1.12 slow, 0.88 fast), with the',
        '# partitions and SRAMs left out as macros:',
        *rows,
        '# A -max input delay is the budget plus the slow latency, and a -min input',
        '# delay the budget plus the fast latency. Output delays subtract the same',
        '# numbers. Every delay counts from the clock edge at the clock port, with no',
        '# source latency, on propagated clocks. Time setup at the slow corner and',
        '# hold at the fast corner with this file, because hold at the slow corner',
        '# reads too pessimistic by about the difference of the two latencies.',
        '',
        '',
    ])


FOOTER = '''
# The block's clock trees are built, and the delays above assume them
set_propagated_clock [all_clocks]
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sdc')
    parser.add_argument('--mode', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--latency', required=True, help='the clock latency file of the final layout')
    parser.add_argument('--commit', required=True)
    parser.add_argument('--root', default='.')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        latency, _ = read_latency(arguments.latency)
        lines = expand(arguments.sdc, arguments.root)
        converter = Converter(latency, arguments.mode)
        body = convert(lines[1:] if lines and lines[0][2].startswith('#') else lines, converter)
        sources = sorted({os.path.relpath(origin, arguments.root) for origin, _, _ in lines})
        text = header(arguments, converter, latency, sources) + body.lstrip('\n') + FOOTER
    except SdcError as error:
        print(f'handoff sdc: FAIL: {error}')
        return 1
    with open(arguments.out, 'w') as handle:
        handle.write(text)
    print(f'handoff sdc: wrote {arguments.out} from {", ".join(sources)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
