Releases 1.2 and 1.2.1 (run release-5)
======================================

Run release-5 built commit 7761e10 from a clean clone into an empty build
folder with ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=release-5``
(8 threads for the layout, 12 sign-off jobs). It rebuilt both levels of
release 1.2 to GDS, applied the release 1.2.1 patch to a copy of the
sources, synthesized that copy, ran the metal-only change on release
1.2's routed top, and signed off all three. It took 36 minutes and ended
with exit 0::

  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rudp_sender_eco: 31 passed; not applicable: rebuilt, faults, record

The project's checks then passed on both tops: flat timing in both modes
at the slow and fast corners, the bus plan, the scan shift through every
chain, the four-state check, the TopMetal2 spacing, the clock slew, the
feed points, the placed-design check and the acknowledgment latency (6
cycles at every channel, in release 1.2 and in the patched copy). ``make
handoff`` afterwards built the views of release 1.2.1 and read back all
16 files.

``--record`` was given because the layouts changed on purpose, so the
``record`` check wrote the figures to ``runs/signoff.csv`` and compared
nothing. That file, rewritten in the clone by the run, is why the
hand-off's manifest names commit 7761e10 "with local changes"; it was
committed afterwards with the run's pictures and generated documents.

The metal-only change
---------------------

The change's own sign-off held release 1.2's routed top fixed in
``[frozen]`` (ports, pins, pin order, outline, base layers, placement,
clock tree, TopVia1 to TopMetal2) and met its goals::

  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 14

The edit took four gates of ``spare_c02`` in the acknowledgment receiver's
region and the tie-high cell of REVISION bit 0, and routed 14 nets with
every other net held (runs/metal_eco.rst). Equivalence proved the changed
top's netlist equal to the patched RTL synthesized again, and sign-off's
``rtl`` check compared it with the patched RTL. Setup and hold of the
changed top equal the base's within 1 ps at sign-off and in flat timing.

What changed since release-4
----------------------------

============================================ =================== ===================
Figure                                       release-4 (1.1)     release-5 (1.2)
============================================ =================== ===================
Partition setup / hold, sign-off             +0.113 / +0.064 ns  +0.180 / +0.054 ns
Top setup / hold, sign-off                   +0.634 / +0.067 ns  +0.512 / +0.095 ns
Flat setup / hold, worst mode and corner     +0.635 / +0.067 ns  +0.306 / +0.095 ns
Worst bus setup / hold, flat                 +2.565 / +0.377 ns  +2.396 / +0.562 ns
Longest bus segment                          1.94 mm             1.93 mm
``scan_en`` buffers and inverters, flat      2,109 in 41 levels  1,622 in 6 levels
``scan_en`` insertion, flat, slow            0.79 to 13.05 ns    1.76 to 3.38 ns
``clk`` mean arrival, top's own, slow        1.943 ns            2.376 ns
``clk`` mean arrival, partitions, slow       1.623 to 1.649 ns   2.341 to 2.396 ns
``clk`` spread of all registers, slow        0.585 ns            0.353 ns
TopMetal2 signal wire over the partitions    21 nets, 21.4 mm    none
Spare clusters (partition, top)              none                14, 8
Revision cells kept                          none                16
Partition cells placed / logic               12,690 / 8,568      12,416 / 8,568
Top cells placed / logic                     11,226 / 4,738      12,036 / 4,715
Static IR drop, partition / top              0.046% / 0.809%     0.065% / 0.751%
Top power, workload                          71.09 mW            70.25 mW
============================================ =================== ===================

The scan-enable tree is planned at placement and kept as built
(runs/scan_enable_tree.rst). The two levels' clocks are balanced within
0.06 ns at the slow corner and 0.05 ns at the fast corner (top's own
0.951 ns, partitions 0.949 to 0.996 ns), where release-4 had the
partitions 0.3 ns early (runs/clock_balance.rst). The balance moved the
partitions' launch later, which is where the flat setup margin went: the
worst flat path is now a MAC output from a partition through the top's
output buffer.

The mean insertion delay of ``clk`` grew by 0.43 ns at the slow corner.
The spare flops changed the partition's tree (675 buffers in 10 levels
before, 461 in 7 after, runs/spare_cells.rst), its mean latency rose from
1.095 to 1.353 ns at the partition's sign-off, and the top's tree follows
the partition. Every timing check passes with it.

Not run or not met
------------------

* The kit's density rules were not checked at either level; fill is the
  chip's.
* Flat timing ran at the slow and fast corners only.
* No bench run switches ``scan_en`` or raises ``test_mode``.
* The top's flat hold margin is +0.095 ns and the partition's hold at its
  own sign-off +0.054 ns.
