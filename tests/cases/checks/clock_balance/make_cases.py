#!/usr/bin/env python3
"""Writes the balanced, moved and missing clock tables of the clock balance check's cases."""

HEADER = 'clock      registers of               pins    min ns   mean ns    max ns   skew ns\n'

# Top's own mean, the four partitions' means, all registers' min and max,
# and half a partition's own spread, per corner
CORNERS = {
    'slow': (2.372, [2.371, 2.411, 2.413, 2.405], 2.206, 2.533, 0.101),
    'typical': (1.456, [1.448, 1.473, 1.469, 1.465], 1.365, 1.539, 0.061),
    'fast': (0.930, [0.924, 0.943, 0.941, 0.940], 0.874, 0.978, 0.042),
}


def row(clock, owner, pins, low, mean, high):
    return f'{clock:<10} {owner + " registers":<24} {pins:6d} {low:9.3f} {mean:9.3f} {high:9.3f} {high - low:9.3f}\n'


def write(case, corner, top, partitions, low, high, half, drop=None, shift=0.0):
    top += shift
    text = f'# written by make_cases.py, case {case}\n' + HEADER
    text += row('clk', 'flat', 11265, low, (top * 1613 + sum(partitions) * 2413) / 11265, high)
    text += row('clk', 'rudp_sender', 1613, low, top, high - 0.014)
    for number, mean in enumerate(partitions):
        if number != drop:
            text += row('clk', f'u_channel{number}', 2413, mean - half, mean, mean + half)
    text += row('ring_clk', 'flat', 147, 0.480, 0.584, 0.654)
    text += row('ring_clk', 'rudp_sender', 147, 0.480, 0.584, 0.654)
    with open(f'{case}_{corner}.rpt', 'w') as file:
        file.write(text)


for corner, figures in CORNERS.items():
    write('balanced', corner, *figures)
    write('moved', corner, *figures, shift=0.08 if corner == 'fast' else 0.0)
    write('missing', corner, *figures, drop=3 if corner == 'typical' else None)
