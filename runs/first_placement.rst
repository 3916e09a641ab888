First placement of both levels
==============================

Both levels were taken through floorplan, scan flop swap, power grid,
global placement with scan stitching, repair and detailed placement
(``make place-rudp_channel place-rudp_sender``, run place-2 on a clean
checkout of commit 3b4de3f, 8 threads, about 35 seconds in all).

Outlines
--------

The partition's height follows its SRAM column: four macros of 219.77 um
as two facing pairs, each pair sharing a 42 um pin channel, 12 um between
the pairs and a 5 um halo, snapped to rows. Its width follows from 52%
starting utilization: 214,132 um2 of synthesized, scan-inserted cells
over 0.52, plus the four macros with their halos (695.49 x 229.77 um
each), divided by that height. That gives a die of 1087.20 x 1009.26 um.

The top places the four partitions in a row with 20 um channels and
20 um margins at the sides, and takes a height of a third of its width:
4469.28 x 1493.10 um (2.99:1). That leaves a strip of 453.6 um above the
partitions for the FIFO macros and the top's own logic, and five rows
along the south edge for the MAC port buffers.

Timing
------

============ ============ ========= ========== ===============================
Level        Logic cells  WNS ns    TNS ns     Tightest path
============ ============ ========= ========== ===============================
rudp_channel 8,999        +0.49     0          ``mac_data`` output register to
                                               the ``mac_data`` pins
rudp_sender  4,644        +0.86     0          intake SRAM read capture
============ ============ ========= ========== ===============================

Placed timing includes scan flops, clock gates, 5% OCV and the 0.25 ns
uncertainty, with ideal clocks. Both are inside the trial goal of
-0.42 ns (5% of the period). The ``mac_ready`` path into the partition's
output buffer has +0.53 ns within its 1.5 ns, and the partition's SRAM
read capture +0.74 ns.

Not checked at this stage: hold (no clock tree yet), shift mode in the
flow, and routing.
