#!/usr/bin/env python3
"""A netlist that places one level as a cell, to read that level's views back."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help="the level's own netlist, for its ports")
    parser.add_argument('--module', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    start = re.search(rf'^module {re.escape(arguments.module)}\b', text, re.M)
    if not start:
        print(f'handoff wrapper: FAIL: {arguments.netlist} has no module {arguments.module}')
        return 1
    body = text[start.end():text.index('endmodule', start.end())]
    ports = re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;', body, re.M)
    if not ports:
        print(f'handoff wrapper: FAIL: module {arguments.module} declares no port')
        return 1
    names = [name for _, _, name in ports]
    lines = [f'// {arguments.module} placed as a cell, written by scripts/handoff_wrapper.py',
             f'module {arguments.module}_placed ({", ".join(names)});']
    lines += [f' {direction} {width.strip() + " " if width else ""}{name};' for direction, width, name in ports]
    connections = ',\n    '.join(f'.{name}({name})' for name in names)
    lines += [f' {arguments.module} u_{arguments.module} ({connections});', 'endmodule', '']
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'handoff wrapper: {arguments.out}, {len(names)} ports')
    return 0


if __name__ == '__main__':
    sys.exit(main())
