Transition limits
=================

Release 1.3's locked limits ask every mode's SDC for a data transition
limit of 1.0 ns, where both levels had left repair at the library's
2.5 ns. Both ``*.ports.sdc`` now set 1.0 ns on data and 0.23 ns on clock
paths (doc/plan.rst, section Transition limits). The final run of this
record is g1-limits-9, built from an empty build folder with
``make layout THREADS=4`` and checked with
``signoff run signoff/LEVEL.toml --only sdc,electrical,slack,clocks -j 4``
into ``build/signoff/so_LEVEL``, then with ``make flat-timing clock-slew
scan-enable-slew`` on those sign-off folders. Release 1.2's figures come
from run release-5 and its sign-off extraction. A rebuild from scratch at
commit b1de228 (run g1-limits-10) gave both levels' final netlists bit
for bit.

Results
-------

Slews are the worst pin at each corner, slow / typical / fast, on
sign-off's extraction. Data counts every pin outside the clock network,
and the clock column every pin inside it, trunk nets included. Both were
read in a timer session of its own over every pin of the final netlists,
which is not a script of the project. The ``scan_en`` rows come from the
project's check, and the register clock pins from sign-off.

=================================== ========================= =========================
Figure                              release-5                 g1-limits-9
=================================== ========================= =========================
Data slew, partition                1.746 / 1.015 / 0.583 ns  0.871 / 0.514 / 0.302 ns
Data slew, top                      1.801 / 1.047 / 0.601 ns  0.961 / 0.640 / 0.510 ns
Clock slew, partition               0.172 / 0.109 / 0.076 ns  0.195 / 0.129 / 0.100 ns
Clock slew, top                     0.560 / 0.408 / 0.316 ns  0.207 / 0.133 / 0.097 ns
Clock pins at typical (sign-off)    67.6 / 77.9 ps            122.4 / 129.0 ps
``scan_en`` slew, partition         0.510 / 0.309 / 0.191 ns  0.538 / 0.315 / 0.182 ns
``scan_en`` slew, top               0.657 / 0.402 / 0.254 ns  0.509 / 0.324 / 0.217 ns
Sign-off setup / hold, partition    +0.180 / +0.054 ns        +0.040 / +0.029 ns
Sign-off setup / hold, top          +0.512 / +0.095 ns        +0.911 / +0.060 ns
Flat setup / hold, slow and fast    +0.306 / +0.095 ns        +0.713 / +0.060 ns
=================================== ========================= =========================

Sign-off passed sdc, electrical, slack and clocks at both levels. Flat
timing passed in both modes at all three corners, with the typical
corner at +1.554 ns of setup and +0.128 ns of hold in ``func``, and the
budgets and bus plan were generated from its reports. The project's clock
slew and ``scan_en`` slew checks passed at every corner:

.. code-block:: text

   clock slew rudp_sender func slow: 2551 pins, 0 over the limit, worst 0.207 ns at clkbuf_6_0__f_clk/A (limit 0.230 ns)
   scan_en slew rudp_channel shift slow: 346 buffers, 2723 pins, worst 0.538 ns at scan_enable_tree_4_342/A, limit 1.000 ns
   scan_en slew rudp_sender shift slow: 272 buffers, 2032 pins, worst 0.509 ns at scan_enable_tree_2_221/A, limit 1.000 ns

Cause and fix
-------------

With the limits in place, sign-off failed the top in three ways, each
found in a run of its own:

- In run g1-limits-3, seven ``test_mode`` pins read 1.268 ns at the slow
  corner, behind an ``sg13g2_buf_1`` that drove 954 um. Both modes hold
  ``test_mode``, so the flow never computed that slew. Post-route repair
  now sizes ``test_mode``'s buffers with the case analysis lifted.
- In the same run, the intake's ``in_ready`` path read +0.276 ns in the
  flow and -0.146 ns at sign-off. The top's post-route setup margin rises
  from 0.3 to 0.5 ns.
- In run g1-limits-8, a buffer that post-route repair added ended at
  1.142 ns once routed, because repair sizes a new net on an estimate.
  Repair now runs again on the extracted wires until it changes nothing.
  In g1-limits-9 that took two more rounds, of 26 and 3 cells.

The tree builder aims at the SDC's clock path limit unless given its own
target. At 0.22 ns for both (run g1-limits-5), three trunk pins of the
top read 0.222 ns in the project's check while sign-off passed them, and
a buffer at the largest size cannot help a 401 fF net. The limit is now
the derived 0.23 ns, and the tree builder gets 0.22 ns. With 0.25 ns the
top did not route: in run g1-limits-6 post-route repair's routing left
398 violations, and run g1-limits-7 was stopped with about 250 left
after 25 minutes of detailed routing.

Open points
-----------

- The partition's sign-off setup slack fell from +0.180 to +0.040 ns, on
  the same path as before, ``mac_ready`` into the output buffer's clock
  gate. The gate's clock now leads the mean register arrival, which the
  budget counts from, by 0.654 ns instead of 0.541 ns. The partition
  alone in ``shift`` has +0.057 ns of setup, and +0.020 ns of hold at the
  fast corner.
- Clock pins at the typical corner went from 68 and 78 ps to 122 and
  129 ps, because the tree builder now works to a target and spends fewer
  buffers. That is within sign-off's 150 ps, but slower edges cost the
  flops' internal power. Sign-off's power check on the partition alone
  (``--only power``) gave 8.662 mW against release-5's 8.996 mW, with
  none of release 1.3's power work in that build. The top's power check
  gave 34.579 mW and noted that it had only Liberty's power for
  ``rudp_channel``, even after a power-only run of the partition. Its
  macro power is 19.1 mW against release-5's 55.1 mW, about four times
  the partition's 9.0 mW less, so the figure leaves the partitions out
  and cannot be compared with release-5's 70.25 mW.
- The partition's SRAM clocks lead its registers by 0.315 ns against the
  planned 0.5 ns. No tap with an early arrival has a load to spare under
  the fanout limit, with or without the new tap slew rule.
- The top's first global route overflows in 2,450 gcells (1,395 in
  release-5), mostly in the strip over the FIFO macros. Detailed routing
  still closes, but runs g1-limits-6 and -7 show how little room is left.
- The plan's section Scan enable tree still gives the release 1.2 tree.
  With repeaters every 1 mm the top's tree has 271 buffers in 9 levels,
  and enable pins now sit at different depths.
- Only sdc, electrical, slack and clocks were run at sign-off. The rest
  of sign-off, the hand-off and the ECO of release 1.2.1 were not run on
  this layout. ``scripts/handoff_sdc.py`` copies every
  ``set_max_transition`` line unchanged and stops on a line that it
  does not know, so it cannot drop a limit. Its output for both modes
  holds both lines, and no selftest case was added for it.
