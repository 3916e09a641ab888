Release 1.6 (runs release-14 to release-22)
===========================================

Release 1.6 mends a fault of the channel's acknowledgment rule in both
products: from a core reset until software writes ``SESSION``, a channel
applied every acknowledgment of session 0, the register's reset value,
so a late acknowledgment of the previous run could free datagrams of the
new run that were never sent. Each channel now holds a flag that the core
reset clears and a ``SESSION`` write sets, and the window applies an
acknowledgment only with the flag set (the interface specification,
sections Core reset alone and Acknowledgment rules). ``REVISION`` reads
2. The top-level bench gained the case (tb/README.rst, run ``resets``);
without the flag it fails with ACK_DROPPED at 0 and only datagram 0 of
six reaching the farm.

The mend was first built into the RTL, and every level of both products
was laid out again (runs release-14 to release-21). Those layouts passed
sign-off but lost the clock balance between the levels and 2.2 mW of
power at release 1.4's top against release 1.5. Release 1.6 is therefore
the mend made in metal on release 1.5's routed levels (run release-22,
the last section).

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

The clock balance of release 1.4's top
---------------------------------------

The 13 late groups of release-17 sit behind single gates whose registers
follow the FIFO macros' data pins: the intake queue's five entries, its
capture and write registers spread over 0.7 to 1.5 mm of the strip (half
the perimeter of their box), and their subtrees took 0.68 to 0.75 ns
after the gate, against about 0.4 ns elsewhere. No net of the tree within
250 um came early enough for them. The balance then aimed every other
group earlier to bring the mean to its aim, by 0.12 ns in the second
pass and 0.23 ns in the third, which spread the rest.

Each trial below ran the repair stage again on release-17's placement
and routing of the top (8 threads; the last at 4), with release-17's
partitions, and was judged on the flow's own extraction, which is
sign-off's. Offsets are from the top's own mean at the slow corner.

===== ======================================================= ========= ============== ==============
Trial Change                                                  Own mean  Gated groups   clk registers
===== ======================================================= ========= ============== ==============
r17   as built (run release-17)                               2.443 ns  -0.40 to +0.28 spread 0.753
a     gates of registers over 400 um apart cloned (67 clones) 2.401 ns  -0.33 to +0.26
c     a, the aim's correction bounded, two gates a tap a pass 2.383 ns  -0.18 to +0.23 2.148 to 2.616
b     c, taps measured at their nearest pin                   —         -0.20 to +0.19 see below
d     c, clock routed on Metal4 to TopMetal1                  see below
e     c, reach 400 um, lead 0.35 ns                           2.374 ns  -0.25 to +0.23
f     c, a new tap shared by late gates that find none        2.343 ns  -0.22 to +0.33
g     f, each gate's own subtree drivers resized by measure   2.343 ns                 2.123 to 2.696
h     c, hold buffers kept rather than rebuilt                2.470 ns                 see below
j     c, early leaves delayed, partitions aimed at the mean   2.353 ns                 2.134 to 2.649
===== ======================================================= ========= ============== ==============

In trial b the hold repair of the second round added 2,528 buffers and
setup ended at -0.249 ns. In trial d the mean moved from 2.334 to 2.506
ns in the first round, and the trial was stopped. In trial h hold ended
at -0.086 ns at the fast corner. Trial f's new tap is a twin of a buffer
of the tree, fed from the same net and placed among up to six late
gates. Trial c also takes only nets of the tree's own phase as taps. The
old search took nets behind an odd number of inverters too; the 15 nets
that release-17's balance moved gates onto each have four inverters
before them.

Trial c was the best and is what release-18 builds. The others fail
for one reason: a moved gate's arrival after the next round differs
from the balance's estimate by -0.11 to +0.12 ns (22 moves of trial c,
mean error 0.01 ns), with no trend in the distance moved. The rest of
the round moves the tree that much: it rebuilds about 1,900 hold
buffers, routes 3,000 nets in the strip again, and the router moves
clock wires beside them. The groups' offsets at global route predicted
those after detailed routing with a residual of 0.064 ns (standard
deviation), so moves there would do no better. Moves and new taps that
rest on such estimates cannot bring 109 groups within 0.1 ns of the
mean, and resizes, which the timer measures exactly, change a group by
only 0.02 to 0.05 ns. The clock balance stays open
(signoff/pending) with trial c's layout.

The derivative's top
--------------------

With the gate clones and its FIFO macros against the core's north edge
(61 um of strip under them at the derivative's height, against 56 um
with the halo), a trial on release-17's partition routed its first
detailed route without a violation, and every round of its repair with
at most one rerouting pass. The fix stage then found three clock pins at
0.25 to 0.26 ns against the 0.23 ns limit, which its data repair leaves
alone, so it now grows clock drivers too (``flow/clock_repair.tcl``);
two rounds cleared them.

Release-18
----------

Run release-18 built commit d5db394 from a clean clone with ``make -j2
signoff RUN_NAME=release-18 SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record``.
The partition's layout equals release-17's, final DEF for final DEF, and
the top's equals trial c's. Both of release 1.4's levels passed::

  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 1.4's project checks, run by hand on that build, passed but for
the clock balance, which improved on release-17 without meeting its
bounds::

  corner    top mean  handed   shift  u_channel0  u_channel1  u_channel2  u_channel3  spread
  fast         1.007   0.942  +0.065      -0.081      -0.049      -0.059      -0.035   0.245
  slow         2.384   2.365  +0.019      -0.089      -0.047      -0.034      -0.096   0.468
  typical      1.512   1.459  +0.053      -0.094      -0.061      -0.063      -0.066   0.324

The derivative's top routed every round of its repair. Its fix stage
left one slew miss after five rounds: ``load_slew13149/A`` at 1.07 ns
against 1.0 ns, at the end of a two-pin net that the router had taken
round the strip, from x = 715 to 1415 um. The repair prices wires by
estimate, so it saw nothing to mend. The fix stage now routes such a net
again (commit 7c54654); on release-18's repair stage that left no miss
after its fourth round. The run was stopped in the derivative's
partition sign-off.

Release-19
----------

Run release-19 built commit 7c54654 from a clean clone into an empty
build folder with ``make -j2 signoff RUN_NAME=release-19
SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record`` (8 threads a layout).
Release 1.4's layouts equal release-18's and the derivative's partition
equals release-17's, final DEF for final DEF. The derivative's fix stage
rerouted the net that release-18 had left over the limit and ended
clean after four rounds, with no rule violation by the router's count::

  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rudp_channel_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL rudp_sender_1k (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, faults, record

The derivative top's two failures::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_intake.u_word_gate.u_cell/SCE 1.26 ns (at most 1), u_intake.u_write_gate.u_cell/SCE 1.238 ns (at most 1)
  fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: u_intake.g_queue[0].entry_data[60] at 781.717 1068.900 um

Both test enables hang on ``load_slew7805``, at the end of a chain of
seven ``rebuffer`` cells of size 1 and 2 that setup repair strung on
``test_mode``'s tree (``test_mode_port5212`` to ``load_slew7802``). The
repair stage sizes that tree with the case analysis lifted and read at
most 0.576 ns there, and the fix stage, which keeps the case analysis,
does not see the tree. The Metal1 violation lies in the strip under the
FIFO macros. Neither was mended for this release.

``make signoff`` stopped at the derivative's sign-off, so its project
checks ran by hand on the same build with ``make -k checks assertions
macro-power``. Release 1.4's gave the figures of release-18 above. Of the
derivative's, the scan shift, the four-state check, the pins, the read
path (0.483 ns of margin at the partition), the clock slew (0.192 ns at
the top), the ``scan_en`` slew (0.579 ns), the TopMetal2 spacing, the
spare-pin access, the placed-design check and the assertions (6 cycles
of acknowledgment latency at every channel) passed, and three failed:

* ``flat-timing-1k``: the partition alone in shift mode at the slow
  corner misses setup by 0.007 ns at
  ``u_builder.u_mac_buffer.u_output_gate.u_cell/GATE``. Flat timing of
  both levels passes in both modes (setup +0.139 ns, hold +0.084 ns).
* ``clock-gates-rudp_channel_1k``: the same gate's enable is flagged
  after the tree, with -0.014 ns of slack against a lead of 0.533 ns;
  after routing no gate is flagged. The partition is release-17's layout,
  whose project checks had not been run.
* The clock balance, which ``make`` skipped behind the flat timing and
  which ran by hand on its reports::

    corner    top mean  handed   shift  u_channel0  u_channel1  u_channel2  u_channel3  spread
    fast         0.996         unbound      +0.014      -0.078      -0.028      -0.060   0.254
    slow         2.321         unbound      -0.062      -0.100      -0.098      -0.107   0.571
    typical      1.477         unbound      -0.008      -0.086      -0.050      -0.076   0.374

  Its earliest registers sit straight on leaves of the tree, 0.37 ns
  ahead of the top's own mean (the intake's write and read addresses).
  Trial j showed that balance buffers in front of such leaves land where
  aimed, but it was not built into this release.

``make macro-power`` gives 8.93 and 69.74 mW for release 1.4's levels and
10.04 and 74.36 mW for the derivative's. ``--record`` wrote the figures
of the three levels that passed to ``runs/signoff.csv``; the
derivative's top keeps release-13's there. The pictures of both tops are
release-19's layouts.

``make docs-update RUN_NAME=release-19`` then wrote the budgets' and the
bus plan's tables of release 1.4's product from that build. Not run for
release 1.6: ``make handoff`` and the enable mutants.

Release-20
----------

Two changes went into run release-20, both from release-19's
diagnosis. The fix stage after the repair now lifts ``test_mode``'s case
analysis for its whole run (commit 0cb5a16). With the case held, the
timer read 0.93 ns at the intake gates' test enables on release-19's
routed top, and with it lifted 1.26 ns, as sign-off did. The net behind
them runs 1.45 mm from a ``sg13g2_buf_4`` that the repair's last round
had added and routed without another look. Rerun on release-19's repair
stage, the fix stage mended it and ended its third round clean. The
derivative's partition now lets its MAC output gate's registers 0.15 ns
late (commit 61209be, the design plan, section The 1K derivative). Its
subtree of buffers led them by 0.533 ns at the slow corner, where
release 1.4's subtree of inverters leads by 0.385 ns. On release-19's
placement the change took the gate's enable slack after the tree from
-0.014 to +0.113 ns.

Run release-20 built commit 61209be from a clean clone into an empty
build folder with ``make -j2 signoff RUN_NAME=release-20
SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record`` (8 threads a layout). Release
1.4's layouts equal release-19's, final DEF for final DEF: the fix stage
found no new miss with the case lifted. Both derivative levels were laid
out again. The derivative's top routed with no violation by the router's
count, and its fix stage found nothing to mend in its first round::

  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rudp_channel_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL rudp_sender_1k (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, faults, record

The derivative top's two failures were the pending rows themselves::

  pending/* nothing fails under the pending row rudp_sender_1k:routing: remove the row
  pending/* nothing fails under the pending row rudp_sender_1k:electrical: remove the row

So its electrical and routing checks passed. Release-19's Metal1
spacing violation had been a finding of sign-off's routing check alone.
That check's own tiles reported it as a spacing violation on gcells of
5.285 and 6.571 um and as a width violation of a 0.03 um patch on
gcells of 4.142 um. The router's own check reported nothing there, and
the merged Metal1 shapes of the checked GDS kept 0.16 um width and
0.18 um space. The new layout has no such finding. ``make signoff`` stopped
there, and the project's checks ran by hand on the same build with
``make -k FLAT_THREADS=2 checks assertions macro-power``. Release 1.4's
gave release-19's figures. Every check of the derivative passed but its
clock balance: flat timing in both modes at every corner, and its
partition alone in shift mode at +0.134 ns (release-19: -0.007 ns), no
clock gate flagged after the tree or after routing, the read path
(0.500 ns of margin, SRAM clock leads of 0.639 and 0.629 ns), the clock
slew (0.199 ns at the top), the ``scan_en`` slew (0.538 ns), the scan
shift, the four-state check, the pins, the TopMetal2 spacing, the spare
pins and the assertions (6 cycles of acknowledgment latency at every
channel). The derivative's clock balance came out worse than
release-19's::

  corner    top mean  handed   shift  u_channel0  u_channel1  u_channel2  u_channel3  spread
  fast         0.986         unbound      -0.064      -0.089      -0.097      -0.091   0.239
  slow         2.325         unbound      -0.130      -0.169      -0.156      -0.153   0.528
  typical      1.474         unbound      -0.091      -0.124      -0.125      -0.120   0.338

The spread of both products lies among the top's own registers (2.148 to
2.616 ns at release 1.4's top, 2.018 to 2.546 ns at the derivative's), so
no shift of the partitions would bring it within 0.40 ns. The partitions'
offset has a cause of its own. The top's balance takes each partition's
register latency from its timing view, measured with the SDC's
``sg13g2_buf_4`` on the clock port, while in the layout a balance buffer
drives the pin. On release-20's derivative partition with sign-off's
parasitics at the slow corner the mean register latency is 1.310 ns with
the SDC's driver and 1.201 ns behind a ``sg13g2_buf_16`` or an ideal
edge, so the balance places the partitions up to 0.1 ns early. The
balance's own figures put them 0.024 to 0.043 ns early in its last round,
where a ``sg13g2_buf_16`` drives three of the four pins.
This was not changed in release 1.6.

``make macro-power`` gives 8.93 and 69.74 mW for release 1.4's levels and
10.04 and 73.52 mW for the derivative's, with sign-off 1.6d, against 4.97,
53.90, 5.37 and 54.79 mW by sign-off's own figure. ``make
enable-mutants`` on release 1.6's RTL (run enable-mutants-4, at 61209be):
51 of 56 caught, the 5 listed survivors as before.

``make handoff`` on release-20's build then failed one read-back. The
top's Liberty model of release 1.4 reads ``in_data[59]``'s setup 0.039 ns
tighter than the netlist at the slow corner, beyond the 0.020 ns allowed
for interpolation::

  FAIL: in_data[59]: setup slack model 1.286 ns, netlist 1.325 ns

That port's wire runs 103 fF to the first of 15 hold buffers, five times
the next largest input pin's 20 fF. The model lumps the wire into the
pin's capacitance, so its ``sg13g2_buf_4`` driver reads 0.135 ns where
the netlist's RC gives 0.099 ns. The layout is release-18's and passed
sign-off. The model check now reports that port apart, as it does the
two resets (commit f5569b7), and every other port stays within 0.006 ns.
With that, ``make handoff`` passed for both products.


Release-21
----------

Run release-21 built commit 849c8c0, where the pending list had lost the
rows that release-20 mended, from a clean clone into an empty build
folder with the same ``make -j2 signoff RUN_NAME=release-21
SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record``. Every level's final DEF
equals release-20's, so every figure of release-20 above is also
release-21's::

  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rudp_channel_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender_1k: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` then failed in its project checks, at the derivative's
clock balance (the table of release-20). The rest of the checks, the
assertions and ``make macro-power`` ran by hand on the same build with
``make -k``, then ``make budgets bus-plan power-report`` and ``make
handoff``. Release 1.6 is therefore not signed off: the clock balance of
both products and the SRAM power counted once per access stay open
(signoff/pending). ``--record`` wrote the four levels' figures to
``runs/signoff.csv``, and the derivative's pictures are release-21's.

=================================== ================ ================
Figure                              release-19       release-21
=================================== ================ ================
derivative partition, setup / hold  +0.044 / +0.039  +0.110 / +0.048
derivative top, setup / hold        +0.523 / +0.084  +0.794 / +0.083
derivative top, sign-off            FAIL (2 checks)  PASS
derivative flat, setup / hold       +0.139 / +0.084  +0.500 / +0.068
derivative partition, shift alone   -0.007 ns        +0.134 ns
derivative clock spread, slow       0.571 ns         0.528 ns
derivative partitions, slow         -0.107 to -0.062 -0.169 to -0.130
derivative power, sign-off          55.62 mW         54.79 mW
derivative top, placed cells        13,131           12,910
release 1.4, all levels             release-18's     release-18's
=================================== ================ ================

The mend in metal (release-22)
------------------------------

Release-21's layouts missed the clock balance at both products and drew
2.2 mW more at release 1.4's top than release 1.5, for causes that lie
in the new placement of the tops and in the partitions' timing views
(above), not in the mend. The mend is a flag and a gate per channel and
two revision bits, which release 1.5's spare cells and revision cells
can carry, so release 1.6 makes it in metal on release 1.5's routed
levels of both products (the design plan, section The session mend in
metal). Commit d84b2db makes release 1.5's RTL, reference model, bench
and flow scripts the frozen sources again, and the change is
``eco/rudp_1_6.patch`` with one edit script per module. Release 1.5's
levels were built again from 521537d into their own folder for the
trials below, and every later run on them took the same databases.

The partition's edit finds the gate where ``ack_valid_q`` enters the
session compare by query: in release 1.4's partition a ``sg13g2_nand4_1``
that joins it to the compare of all eight bits, in the derivative's a
``sg13g2_nand3_1`` that joins it to bits 0 to 4, whose output a
``sg13g2_nor4_1`` joins to the other three. Three trials of the edit on
release 1.4's partition:

=================================================== ================================================
Edit                                                Result
=================================================== ================================================
flop, OR and AND of the cluster nearest the join    the router's final check: a Metal2 short of the
gate (135 um), every changed net routed from        new reset net ``net5135`` to a held via of
nothing                                             ``net5134``, the net on its driver's input
the same, nets of the base keeping their wiring     clean; sign-off's electrical check: 1.77 ns of
less the branches to lost pins                      slew at the OR's input and at ``SESSION``'s
                                                    gate, on the gate's enable (at most 1.0 ns)
flop and OR in the cluster nearest ``SESSION``'s    clean; sign-off passes
gate (137 um), its ``sg13g2_buf_4`` driving the
flag to the AND in the cluster nearest the join
(64 um)
=================================================== ================================================

The short lay where the router had placed the new reset net's pin access
on its driver's output, under a via of the held input net. Routing only
the new branch keeps the driver's access as the base has it. The enable
of ``SESSION``'s gate comes from a ``sg13g2_o21ai_1``, which drove the
far cluster's OR through a long wire; the flow's own extraction read no
violation there, sign-off's did. The derivative's partition took the
same edit in clusters 164 and 51 um from its two gates. A ``make -j2
signoff`` on these databases then gave SIGNOFF PASS at all four changed
levels, and every project check passed on them.

Release-22 to release-24
~~~~~~~~~~~~~~~~~~~~~~~~

Run release-22 built commit 66ab41a from a clean clone into an empty
build folder with ``make -j2 signoff RUN_NAME=release-22
SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record``. It was stopped after release
1.4's changed partition passed sign-off, because a review of the change
(doc/design_review.rst, row M1) showed that in test the flag is unknown:
``test_mode`` holds the channel's reset off and no chain loads the flag,
so the AND would have hidden the window's whole apply logic from the
scan patterns. The AND now takes the flag or ``test_mode``, through the
spare OR of its own cluster on the nearest net of ``test_mode``'s buffer
tree, and each partition routes 12 nets (commit 8d633b5).

Run release-23 built 8d633b5 the same way and stopped in the change of
release 1.4's partition, whose routed-log check read::

  [WARNING DRT-9801] Metal lies inside the spacing of a non-default rule at 2 places; the first is of net clknet_leaf_2_clk.

The flag's buffered wire ran on Metal4 0.28 um from a stub of that clock
leaf, whose rule asks 0.56 um. The routing session keeps a held clock
wire's wider spacing by obstructions within 5 um of the changed nets'
guides, and the router had taken that wire 7 um off its guide, past the
obstructions. They now reach 15 um (commit ae04578), which gives 241
obstructions in that partition where there were 75, and all four changed
levels route clean.

Run release-24 built commit ae04578 from a clean clone into an empty
build folder with ``make -j2 signoff RUN_NAME=release-24
SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record`` (8 threads a layout), in 43
minutes, ending with exit 0. The base levels' final DEFs equal those
built from 521537d for the trials, file for file, and the four changed
levels passed::

  SIGNOFF PASS rudp_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender_eco: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS rudp_channel_1k_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender_1k_eco: 31 passed; not applicable: rebuilt, faults, record

The ``frozen`` check found 0 cells added, removed, moved or resized at
every changed level, 12 nets rerouted in each partition and 4 in each
top, and equivalence proved all 2,400 registers of release 1.4's changed
partition (2,335 of the derivative's) against the patched RTL. The
project's checks then passed on the changed levels of both products:
flat timing in both modes at three corners, the clock balance, the pins,
the read path of every SRAM, the scan shift through every chain (with
the four flags counted apart), the four-state check, the TopMetal2
spacing, the clock and ``scan_en`` slew, the clock gates, the spare-pin
access, the placed-design check of each changed level and the
acknowledgment latency (6 cycles at every channel of both products)::

  corner    top mean  handed   shift  u_channel0  u_channel1  u_channel2  u_channel3  spread
  fast         0.980   0.942  +0.038      -0.046      -0.023      -0.038      -0.010   0.142
  slow         2.328   2.365  -0.037      -0.043      +0.000      -0.041      -0.028   0.296
  typical      1.469   1.459  +0.010      -0.052      -0.025      -0.050      -0.026   0.193
  clock balance: PASS

and for the derivative::

  fast         0.992         unbound      +0.009      -0.005      +0.036      +0.025   0.179
  slow         2.307         unbound      +0.032      -0.007      +0.015      -0.026   0.320
  typical      1.472         unbound      +0.010      -0.014      +0.030      +0.009   0.232
  clock balance: PASS

``make macro-power-eco`` gave 8.89, 67.56, 10.12 and 73.94 mW, release
1.5's figures, over the power goals as before (signoff/pending), and
``make handoff`` on the same build handed off both products from the
changed levels, read every view back and wrote the manifest. Its model
check no longer reports ``in_data[59]`` apart: release 1.5's top reads
every port of its Liberty model within 0.011 ns of its netlist at the
slow corner, but for the resets and ``scan_en`` that it always lists::

  handoff sdc: func setup at slow: 286 ports compared, model minus netlist from -0.011 ns (ring_out_data[15]) to +0.009 ns (ring_in_data[9]), allowed 0.020 ns
  gds library: PASS
  handoff manifest: build/handoff/MANIFEST.rst, 32 files of rudp_sender and rudp_sender_1k

The manifest names ae04578 with local changes, the figures that
``--record`` had written to ``runs/signoff.csv``. ``make docs-update-eco
RUN_NAME=release-24`` wrote the budgets' and the bus plan's tables, and
the pictures are the changed levels' (``make pictures-eco``).


=================================== ============= ============= =============
Figure, release 1.4's product       release-13    release-21    release-24
=================================== ============= ============= =============
partition setup / hold (sign-off)   +0.251/+0.073 +0.235/+0.034 +0.251/+0.073
top setup / hold (sign-off)         +1.070/+0.069 +0.518/+0.066 +1.070/+0.069
partition power (sign-off)          4.9377 mW     4.97 mW       4.9387 mW
top with partitions (sign-off)      51.716 mW     53.90 mW      51.720 mW
power counted once per access       8.89/67.56    8.93/69.74    8.89/67.56
top's own mean clk, slow/typ/fast   2.328/1.469/  2.384/1.512/  2.328/1.469/
                                    0.980 ns      1.007 ns      0.980 ns
spread of all clk registers, slow   0.296 ns      0.468 ns      0.296 ns
top placed cells, cell area         12,415,       13,060,       12,415,
                                    204,222 um2   212,597 um2   204,222 um2
derivative partitions, slow         -0.026 to     -0.169 to     -0.026 to
                                    +0.032 ns     -0.130 ns     +0.032 ns
derivative spread, slow             0.320 ns      0.528 ns      0.320 ns
=================================== ============= ============= =============

The change costs each partition 1.0 uW at the workload, the flag's own
cells, since the spare flop was clocked in the base. ``--record`` wrote
the four changed levels' figures to ``runs/signoff.csv``; the base
levels' rows there are release-13's. ``make signoff-base`` on the same
build, from a clone of 5fa23e8, whose changes since ae04578 are in
documents and in those rows, then signed off the four base levels, and
each passed sign-off's record check against release-13's figures::

  SIGNOFF PASS rudp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rudp_sender: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rudp_channel_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rudp_sender_1k: 31 passed; not applicable: frozen, rebuilt, faults

Not run: ``make enable-mutants`` on the changed sources, whose RTL equals
the RTL of run enable-mutants-4 (51 of 56 caught).
