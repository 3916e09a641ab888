#!/usr/bin/env python3
"""GDS cases of the hand-off checks: a good top, one a partition short, one with an empty SRAM, and
tops with one shape of the partition moved, renamed and not."""

import os
import sys

import klayout.db as kdb


def write(path, partitions, sram_drawn, suffix='', shift=0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    metal1 = layout.layer(8, 0)
    sram = layout.create_cell('RM_IHPSG13_2P_512x32_c2_bm_bist')
    if sram_drawn:
        sram.shapes(metal1).insert(kdb.Box(0, 0, 20000, 10000))
    channel = layout.create_cell('rudp_channel' + suffix)
    channel.shapes(metal1).insert(kdb.Box(0, 0, 50000, 40000))
    channel.shapes(metal1).insert(kdb.Box(2000 + shift, 38000, 4000 + shift, 39000))
    for row in range(4):
        channel.insert(kdb.CellInstArray(sram.cell_index(), kdb.Trans(1000, 1000 + row * 9000)))
    top = layout.create_cell('rudp_sender' + suffix)
    top.shapes(metal1).insert(kdb.Box(0, 0, 240000, 80000))
    for column in range(partitions):
        top.insert(kdb.CellInstArray(channel.cell_index(), kdb.Trans(10000 + column * 55000, 0)))
    for column in range(2):
        top.insert(kdb.CellInstArray(sram.cell_index(), kdb.Trans(10000 + column * 25000, 60000)))
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, 'good.gds'), 4, True)
write(os.path.join(out, 'three_partitions.gds'), 3, True)
write(os.path.join(out, 'empty_sram.gds'), 4, False)
write(os.path.join(out, 'renamed_moved.gds'), 4, True, '_1k', 10)
write(os.path.join(out, 'moved.gds'), 4, True, '', 10)
