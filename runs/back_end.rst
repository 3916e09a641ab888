Clock trees, routing and GDS
============================

Both levels were taken from placement to GDS (run route-1, ``make
layout THREADS=8`` on the scripts of commit 7b7161a; a clean clone did it
in 1 min 24 s with the same timing). The partition's routed views (LEF,
Liberty per corner, each corner written in a session of its own) feed the
top's synthesis and layout.

==================== ==================== ===================== ==================
Stage                Partition WNS / hold Top WNS / hold        Overflow, DRC
==================== ==================== ===================== ==================
placement            +0.42 / —            +0.09 / —             —
clock tree, repair   +0.250 / +0.032      +1.333 / +0.100       —
global route, repair +0.254 / +0.059      +1.373 / +0.100       overflow 0
detailed route, fill +0.249 / +0.055      +1.30 / +0.09         router DRC 0
final, extracted     +0.269 / +0.055      +1.249 / +0.062       DRC 0, antennas 0
==================== ==================== ===================== ==================

Setup is at the slow corner and hold at the fast corner, both in
``func``; shift mode reads the same or better, and TNS was 0 at every
stage.

Clocks
------

The partition's tree has 470 buffers, an insertion delay of 1.28 to
1.35 ns and 70 ps of skew at the slow corner. Each SRAM's clock pins are
fed from a buffer tapped off the tree so that they lead their registers
by 0.55 to 0.60 ns (the plan asks for about 0.5 ns). The taps are tried
in turn, strong buffers only and only nets with room under the fanout
limit of 8, until the lead is within 0.05 ns of 0.5 ns. A first version
put three taps on one net, which broke the fanout limit at sign-off
(run signoff-ch-1).

The top balances its own registers to the partitions: the partitions'
clock pins arrive 0.68 to 0.74 ns after the root, about 1.3 ns before
the top's registers, because the partition's view carries about 1.3 ns
of insertion inside. A register in a partition then sees about 2.0 ns,
against 1.95 ns at the top's own registers. ``ring_clk`` has 36 buffers
and 27 ps of skew. The FIFO's SRAMs lead by 0.49 to 0.50 ns.

Hold into the SRAMs
-------------------

The repair keeps an extra 0.1 ns of hold uncertainty on the SRAM clock
pins, taken out again in the hand-off constraints. With a flow margin of
0.03 to 0.05 ns the top's hold came out at only +0.007 ns at sign-off's
check; with 0.1 ns it is +0.076 ns.

Cells
-----

=============== ========== ============
                Partition  Top
=============== ========== ============
logic cells     9,060      5,255
buffers         1,814      2,718
ties            1,263      732
macros          4          6
=============== ========== ============

The four partitions and the top come to 4 x 12,137 + 8,705 = 57,250
placed cells, against about 77,000 in the requirements' estimate.

GDS
---

KLayout streams each routed DEF and merges in the kit's cells, the SRAMs
and, at the top, the partition's GDS. A first top GDS held every shared
cell, via and SRAM twice (identical shapes); the merge now fills each
placeholder once. The partition's pins are on the IHP pin and label
purposes, and LVS of both levels passed (sign-off ``lvs``). The top's
DRC main rules gave no marker in a first deck run; its extra-rule decks
ran longer than 70 minutes there and are judged in the whole sign-off
run.
