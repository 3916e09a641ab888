Release 1.6 (runs release-14 to release-17)
===========================================

Release 1.6 mends a fault of the channel's acknowledgment rule in both
products: from a core reset until software writes ``SESSION``, a channel
applied every acknowledgment of session 0, the register's reset value,
so a late acknowledgment of the previous run could free datagrams of the
new run that were never sent. Each channel now holds a flag that the core
reset clears and a ``SESSION`` write sets, and the window applies an
acknowledgment only with the flag set (the interface specification,
sections Core reset alone and Acknowledgment rules). ``REVISION`` reads
2. The partition's RTL changed, so every level of both products was laid
out again. The top-level bench gained the case (tb/README.rst, run
``resets``); without the flag it fails with ACK_DROPPED at 0 and only
datagram 0 of six reaching the farm.

Release-14
----------

Run release-14 built commit 13faa69 from a clean clone with ``make -j2
layout-1_4 layout-1k`` (8 threads a layout). Both partitions closed as
before (flow setup +0.302 and +0.105 ns). Both tops failed in the repair
stage after routing, which left the router with violations that it could
not clear in any round:

=============================== ================ ================
Figure, flow's own extraction   ``rudp_sender``  ``rudp_sender_1k``
=============================== ================ ================
Rule violations, final          1,504            668
Setup, slow corner              +0.644 ns        -1.158 ns (6 ends)
Hold, fast corner               +0.081 ns        +0.084 ns
=============================== ================ ================

The derivative's setup misses are its intake inputs (``in_data`` into
``u_intake.word_data`` and ``in_ready_q``), each behind up to 14 hold
buffers that the repair rounds had added one after another while their
routes went round the crowded places.

Cause. Both tops already ended global routing over capacity in the strip
under the FIFO macros, where the intake sits and every net to
``u_channel0``'s north pins passes (the design plan, section
Floorplan). The detailed router still fitted that layout, with nothing to
spare. Commit 521537d, release 1.5, rebuilt on this machine (release
1.4's levels) routed every repair round of its top without a violation,
with the flow's setup at +1.079 ns against release-13's +1.070 ns at
sign-off, so neither the flow nor the machine had changed:

================================ ============ ===========================
Global route of ``rudp_sender``  521537d      release-14
================================ ============ ===========================
Tracks over adjusted capacity    7,139        12,909
Tightest spot                    135%         147% at (1310, 1181) um
Share of the die over 100%       0.2%         1.1%
Worst setup at placement         +0.60 ns     -1.78 ns
Buffers of the tree stage repair 810          1,170
================================ ============ ===========================

The new placement spread the intake's occupancy compare, a ripple of
about 20 gates from ``write_enable_q`` to ``in_ready_q``, along the strip,
and the repair after the clock tree buffered it there. The first round
of the repair after routing changed 3,945 cells, and the incremental
global route of their nets found 9,822 tracks of overflow among the wires
that stayed, so the detailed router ended with 945 violations.

Trials on release-14's routed top
---------------------------------

Each trial ran the first round of the repair stage on release-14's
routed ``rudp_sender`` and counted the violations that the router left.
Only the last cleared them.

============================================== ============= ==========
Trial                                          Cells changed Violations
============================================== ============= ==========
as built                                       3,945         945
routing capacity set in the session            3,945         919
hold buffers kept rather than rebuilt          968           1,290
setup margin 0.2 ns and slew margin 15%        3,822         977
both                                           853           841
and the inputs' hold margin 0.1 ns             466           638
no margin at all                               216           561
router given 20 minutes                        3,945         759
wires allowed off the tracks                   3,945         945
global route without new tracks or rip-up      3,945         919 to 1,585
whole layout routed again                      3,945         1,254, stopped
nets within 10 um of a violation routed again  3,945         0
============================================== ============= ==========

Even the smallest repair failed, so the layout itself left no room. The
repair and fix stages also set no layer adjustments and no partition
cover before their incremental routes, which the database does not keep;
they now do (``set_routing_capacity``). Rerouting every net near a
violation together with the changed ones, as the detailed route stage
routes the whole layout, is ``flow/reroute.tcl``.

The placement was tried from synthesis, judged at global route:

=============================================== ========= ======== =======
Trial of ``rudp_sender``                        Placement Overflow Tightest
=============================================== ========= ======== =======
release-14                                      -1.78 ns  12,909   147%
FIFO macros against the core's north edge       -1.37 ns  9,288    218%
placed for routability                          +0.08 ns  10,887   152%
both                                            -0.66 ns  7,307    157%
=============================================== ========= ======== =======

The last trial ran through the whole flow. Its repair changed 5,033 cells
in the first round and routed every round without a violation. It left
``u_channel0`` and ``u_channel1`` 0.159 and 0.156 ns behind the top's own
mean clock arrival, against a bound of 0.10 ns, because the balance after
routing could not take out the tree stage's balance buffers in front of
the partitions: their net also holds the pin's antenna diode, which
global routing adds, and the removal stopped at any third pin. The same
had happened in release-14 (0.155 and 0.195 ns). The removal now moves
the diode with the pin, and a new balance buffer takes the pin's diode
along. The derivative's top kept its placement, because a trial with its
macros against the core's edge still had 57 violations in its first
detailed route after ten minutes, where the macros with their halo close
in under two.

Release-15
----------

Run release-15 built commit 367ecbd, with the rerouting and the routing
capacity but the placement of release-14, with ``make -j2 signoff``. It
was stopped in the repair stage of both tops. At ``rudp_sender`` the
first round's rerouting cleared 919 violations in one pass, but the
second round's 292 changed cells left 1,659, and three passes left 2,810.
At ``rudp_sender_1k`` the second round changed 1,205 cells and left 519.
Rerouting mends a repair that finds some room; it does not make room.

Release-16 and release-17
-------------------------

Run release-16 built commit 0836307, which places release 1.4's top for
routability with its FIFO macros against the core's north edge and mends
the balance buffers' removal, from a clean clone into an empty build
folder with ``make -j2 signoff RUN_NAME=release-16 SIGNOFF_RUN_JOBS=8
SIGNOFF_FLAGS=--record`` (8 threads a layout). The partitions' layouts
equal release-15's. Release 1.4's top routed every round of its repair
without a violation, and both of release 1.4's levels gave SIGNOFF PASS.
The derivative's top stopped in its repair: the rerouting's global route
ended over capacity (724 nets across a strip that it counts 541 tracks
across), which stops the stage with an error. Commit 4ee5d08 lets that
global route end over capacity, as the first one does, and leaves the
rest to the detailed router.

Run release-17 built commit 4ee5d08 from a clean clone into an empty
build folder with the same command. Release 1.4's levels came out equal
to release-16's, final DEF for final DEF::

  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote their figures to ``runs/signoff.csv``, since the
layouts changed on purpose.

The derivative's partition is the same layout as in release-15. The
run was stopped in the derivative's top, and its partition's sign-off
was then run alone on the same build (``signoff run
signoff/rudp_channel_1k.toml --record``), which passed::

  SIGNOFF PASS rudp_channel_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup is +0.044 ns (release-13: +0.177 ns) and its worst hold
+0.039 ns, at 5.36 mW. The derivative's
top kept release-14's placement, and its repair after routing went as
follows, the first two rounds routed by the rerouting:

===== ============= ============================ =====================
Round Cells changed Violations after its route   After rerouting
===== ============= ============================ =====================
1     4,185         2                            0
2     692           498                          0
3     516           742                          2,022 after 3 passes
4     399           1,075                        54 after 3 passes
5     123           1,523                        3,456 after 3 passes
===== ============= ============================ =====================

The fix stage's rounds left 3,088 and 2,880 violations after their
rerouting, and the run was stopped in its third round. The derivative's
die is 75.6 um lower than release 1.4's for the same strip, so its
partitions' pins lie as close under the FIFO macros, and its repair
changes two to three times as many cells a round as release 1.4's top.

Release 1.4's project checks were run on release-17's build by hand,
because ``make signoff`` runs them only after the derivative's sign-off.
Flat timing, the scan shift through every chain, the four-state check,
the TopMetal2 spacing, the clock slew, the ``scan_en`` slew, the
placed-design check, the spare-pin access and the clock gate report
passed. The clock balance check failed::

  corner    top mean  handed   shift  u_channel0  u_channel1  u_channel2  u_channel3  spread
  fast         1.036   0.942  +0.094      -0.027      -0.045      -0.073      -0.073   0.352
  slow         2.444   2.365  +0.079      -0.100      -0.092      -0.161      -0.160   0.753
  typical      1.549   1.459  +0.090      -0.061      -0.070      -0.113      -0.113   0.501

The balance after routing leaves a late gated group where no earlier
net of the tree lies near its gate, and the routability placement spread
the intake's, the register station's and the ring node's groups so that
13 of them stayed 0.3 to 0.69 ns late (the repair log's ``kept`` lines,
``u_intake.g_queue[3]`` the latest). They pull the top's own mean 0.08
to 0.09 ns later than the hand-off's and leave the partitions behind it.
The same layout without the routability placement (release-15) had its
gated groups within 0.25 ns but could not route its repair. Both misses
are open (signoff/pending). ``make macro-power`` on release-17 gives 8.93
mW for the partition and 68.74 mW for the top with its partitions.

Not run for release 1.6: ``make handoff``, the enable mutants, and the
project's checks of the derivative.
