Compact outline trials
======================

Release 1.1 moves area from the top's strip into a taller, narrower
partition at the same area and utilization (doc/plan.rst, "Compact
outline"). The partition's width and the top's arrangement of the FIFO
macros were chosen by placement and global-route trials on the same RTL
and synthesis. All trials ran with 8 threads. Slack is setup at the slow
corner in ``func`` after global routing and its repair
(``make trial-LEVEL``, on the flow's estimates), and overflow is the
router's first pass, before antenna and timing repair
(``scripts/congestion_map.py`` maps it).

Partition width
---------------

============================ ================== ================== ==================
Figure                       release-2 outline  trial ch-1018      trial ch-1011
============================ ================== ================== ==================
Die                          1088.16 x 1009.26  1018.08 x 1077.30  1010.88 x 1084.86
Die area um2                 1,098,236          1,096,778          1,096,663
Starting utilization         0.520              0.519              0.519
Overflow, first pass         50 (40 gcells)     30 (27 gcells)     37 (29 gcells)
Tightest gcell               99%                91%                99%
Worst setup ns               +0.254             +0.134             +0.164
Window loop ns               +0.677             +1.101             +1.056
SRAM read capture ns         +1.364             +1.308             +1.401
``mac_ready`` ns             +0.254             +0.134             +0.164
MAC outputs ns               +1.378             +1.480             +1.266
============================ ================== ================== ==================

We started in the middle of the plan's range (1018 um). The logic band
over the SRAM column takes the north edge's extra height, and the
east column narrows to 282 um beside the 20 um gap. Overflow fell,
because the band gives the segmenter and the register ingress room next
to their pins, and the window loop gained 0.4 ns. The worst path is
``mac_ready`` into the clock gate of the output buffer in both outlines.
Its slack follows the gate's clock arrival against the mean register
arrival, which is a matter of the tree, not of the outline.

The second trial took the narrow end of the range (1011 um), which would
give the top the most strip under its area goal. The overflow then
gathered in the east column at mid-height (17 of 29 gcells between
x = 760 and 920 um), where the window and scheduler sit, and the
tightest gcell went back to 99%. We kept 1018 um. The wide end
(1025 um) was not tried, because it leaves the top a strip of at most
305 um under its goal, where the crossing to ``u_channel0`` asks for
about 300.

Top: where the FIFO macros go
-----------------------------

The top's trials ran on the floorplan script as it stood after commit
e55bf88, each with the fixes that the one before it showed, and commit
01949b8 holds them all. Every trial used the 1018 um partition, a strip of 300 um counted from
the partitions' top edge to the die's (die 4192.80 x 1409.94 um,
5,911,596 um2, 2.97:1) and regions for the top's units.

1. **corner-1**, FIFO macros side by side at the north-west corner:
   placement -2.36 ns, global route failed, 968% at (29, 1066) um. Two
   faults of the script, not of the arrangement: the intake pins' region
   was given in database units for its top end, so the pins went to the
   west edge beside ``u_channel0`` below the strip, and the placer put
   repair buffers into the 10 um rows left in the side margins beside
   the partitions. The pin range was mended and the side margins got a
   placement blockage. The rows stay, because their rails join the south
   rows' supply to the strip's.
2. **columns-1**, each FIFO macro over the SRAM column of ``u_channel0``
   and ``u_channel1``: placement -7.97 ns, global route failed, and the
   detailed placer moved cells by up to 2 mm (45 um on average, against
   3.5 um in release-2). The moved cells were logic and buffers that
   belong to no unit, which global placement had put inside the
   intake's region. The legalizer keeps a region's rows for its own
   group, so it moved them out, some to the south rows. The regions now
   guide global placement only and are removed before legalization
   (``flow/place.tcl``). The ring node's box also overlapped the FIFO
   side's, and the FIFO side now ends where the ring box begins.
3. **columns-2**, as columns-1 with those fixes: placement -0.23 ns,
   clock tree +0.392 ns setup and +0.101 ns hold, but global routing
   failed again, with 24,012 overflow, 4% of the die over capacity and
   229% over ``u_sram_low``. The router reported 878 nets that must
   leave the 61 um under ``u_sram_low`` against 527 tracks. With the
   macros 1,000 um apart, both macros' data pins, which spread over the
   whole 685 um of each bottom edge, pull the intake and distributor
   apart, and their wiring leaves through the narrow strip under each
   macro.
4. **corner-2**, as corner-1 with the same fixes: clock tree +1.222 ns
   setup and +0.293 ns hold. Global routing finished with 3,337
   overflow on the first pass and a tightest gcell of 117% at
   (1296, 1195) um, under ``u_sram_low``, where the nets to
   ``u_channel0``'s north pins cross. That is 0.1% of the die.

=========================== =========== =========== ===========
Slack after global route ns release-2   corner-2    columns-2
=========================== =========== =========== ===========
all                         +1.257      +0.829      failed
intake                      +1.257      +0.978      failed
intake SRAM read capture    +1.257      +1.294      failed
distributor                 +1.883      +0.829      failed
acknowledgment receiver     +1.592      +1.079      failed
=========================== =========== =========== ===========

We took the corner. It routed in detail with no violation (0 from the
router, flow setup +0.565 ns and hold +0.079 ns after the repair stage),
and sign-off's timing and layout checks on that layout passed (setup
+0.308 ns, hold +0.074 ns; the IR drop check in that run still read the
old feed points, and its goals lacked the bench's figure because the
bench was not run). The columns arrangement was not tried with a taller
strip, because the area goal leaves no more than about 312 um.

The picture of that layout showed a line of wires down the channel
between ``u_channel0`` and ``u_channel1`` to the MAC port rows. Global
placement had left 259 of the top's cells over the partitions, and the
legalizer took them to the nearest free row, for some the MAC port rows
a millimetre below their loads (``_03531_`` of ``u_answer_station0`` at
y = 11 um). The placement stage now lifts such cells to the strip's floor
at the same x before legalizing. The largest legalization move fell from
543 to 22 um. The flow's own worst setup, with ``scan_en`` timed in
shift (runs/scan_enable.rst), went from +0.992 to +0.713 ns, and its worst
path is now the MAC output ``mac0_data[7]`` through its port buffer.

Units where the data flow puts them
-----------------------------------

The floorplan now holds the intake and distributor in a region beside
the FIFO macros (x = 10 to 1,706 um), the acknowledgment receiver in the
east 300 um, and the ring node in a 400 x 120 um box at the middle of the
north edge, with the ring pins above it. Station boxes are 400 x 60 um
in two bands along the strip's floor, and a box that would need a third
band shares the box it overlaps most, so the register station,
``u_credit_station2`` and ``u_answer_station2`` share the
acknowledgment station's box. A station whose box falls in a unit's
region joins that region. ``check_floorplan`` now requires 90% of each
unit's placed cells inside its region; against the regions of trial
columns-2 it failed with two misses, as it should.

========================= ============= =============
Median x of the unit, um  release-2     corner-2
========================= ============= =============
``u_intake``              1,119         1,159
``u_distributor``         2,059         1,651
``u_ack_receiver``        3,035         3,956
``u_ring_node``           3,126         2,117
========================= ============= =============

In the release run (release-4), with ``scan_en`` timed in shift and its
tree repaired, the top's first global route peaked at 161% at
(950, 1195) um, under ``u_sram_low``, with 0.7% of the die over capacity,
against 117% and 0.1% in trial corner-2. Detailed routing still ended
with no violation, but the crossing under the second macro is the top's
tightest place and would be the first to fail with more logic there.

Not tried: a strip taller than 300 um with the FIFO macros at the corner
(305 um fits the goal with 23,000 um2 to spare) and turned FIFO macros.
