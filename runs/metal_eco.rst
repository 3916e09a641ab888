Metal-only ECO of the top (release 1.2.1)
=========================================

``make eco-rudp_sender`` takes the base's routed and filled top and runs the
change's edit script on its final database (``flow/metal_eco_edit.tcl``
with ``eco/rudp_1_2_1.tcl``). A net that only lost pins keeps its wiring
less the branches to them (``scripts/eco_def.py trim``), and every other
changed net loses its wires. A second session reads that design as DEF,
turns every unchanged net into special wiring and routes the changed nets
(``flow/metal_eco_route.tcl``). Their wiring is spliced into the edited DEF
(``scripts/eco_def.py splice``), and the result goes through the base's own
final stage and GDS merge into ``build/rudp_sender_eco``. The last step
compares the ECO's final DEF with the base's, net by net.

We first ran the stage on two stand-ins, while release 1.2 was not built,
and then on two builds of release 1.2's base. None of these builds is
committed, and all ran with four threads.

* eco-standin-1 (commit bff1d88): release-4's routed top, with twelve
  short nets of the ack receiver (``u_ack_receiver.cum[11]`` to
  ``cum[22]``) routed again and no pin changed.
* eco-mock-1 (commit bff1d88): a mock base made from release-4's top after
  its clock tree, with three spare clusters by the ack receiver and the two
  tie cells of REVISION bit 0, finished by the flow's own stages.
* eco-base-1 (commit 6107416): release 1.2's base from a layout run of the
  main branch before commit ddc7309, whose scan-enable tree named each
  buffer and its net alike.
* eco-base-2 (commit 52a18a6): release 1.2's base from a layout run after
  commits ddc7309 and aacb8ed, with ``eco/rudp_1_2_1.patch`` applied to the
  copy of the sources. This is the run that counts.

Cause: the router moves neighbours
----------------------------------

Left to itself on the database, the router also moves wires that the edit
did not touch. A scratch script destroyed the twelve nets' wires on
release-4's top and ran global and detailed routing on the database
(eco-free-1). With the base's layers, 8 nets came out changed and one of
them (``net4548``) was not on the list. With the layers held to Metal5,
776 nets changed, because the router routes again every net that has wire
above its top layer. Sign-off's ``[frozen]`` check counted 8 rerouted nets
there and passed the bound of 12, since it counts nets and does not name
them. The stage's own net check names them::

   nets: 10762 in the base, 10762 now, 8 changed, 12 listed
   FAIL: net net4548 changed but is not listed

Fix: every other net held
-------------------------

The routing session makes every net but the changed ones special, with its
shapes as special wires, so the routers only avoid them. The first version
lost the wider spacing of the clock nets that carry ``CTS_NDR_0``, because
special wiring has no non-default rule. The router's rule check of the
whole design still read 0 violations, but the final stage warned of metal
inside a non-default rule's spacing at 3 places by ``clknet_8_18__f_clk``.
The session now puts an obstruction around each such held shape within
5 um of the changed nets' guides (``eco_guide_reach``), reaching as far as
the rule's spacing. The router counts these obstructions over held wires
as violations of its own (345 on eco-standin-1, 700 to 800 on the bases),
so its count is no verdict. The final stage's rule and antenna checks of
the whole design, the router's log and the net check judge instead. The
changed nets route on Metal1 to Metal5, so the top metals stay as they
were.

What release 1.2's base asked for
---------------------------------

The first forms of the edit failed on the base, each for a reason that the
edit stage now checks before routing:

* A spare nor2 with an input under the Metal2 trunk of the gated clock
  ``_00334_`` left a Metal1 spacing fault between its two new inputs, with
  the obstructions and without them, and other pin orders shorted to the
  trunk. An o21ai with a pin under a signal's Metal2 left a fault at its
  output. No spare gate with a pin under another net's Metal2 is taken now
  (the cluster's own tie nets aside).
* Sign-off's fanout check failed ``u_ack_receiver.word_index[2]`` at 9 loads,
  against the kit's limit of 8. A new load may no longer take a net past
  8, and the edit takes ``upper_zero`` from the design's own NOR of
  ``word_index[3:2]`` (``_03452_``) where it finds one.
* On the second build, a spare tie net that lost pins and was routed anew
  broke the Metal1 spacing to the VSS rail at its tie cell's pin, in every
  try (seeds 1 to 3, with and without the obstructions). Such a net now
  keeps its wiring less the dead branches, and no spare input that lies on
  the way of its tie net's wiring between the other pins is taken (an
  inverter input carried the tie net's only via up). With the trimmed nets
  held, the wiring left beside a lifted pin shorted the new wire there, so
  every changed net is now open to the router, which keeps what it can.

The committed edit uses four gates of ``spare_c02`` (85 um from
``format_bad``): an and2, an a21oi with B1 left on its tie (a NAND), an
inverter of the old D and an o21ai into D. Its lines on eco-base-2::

   eco: _03452_ (sg13g2_nor2_2) already gives _00338_
   eco: cluster spare_c02, 85.1 um from u_ack_receiver.format_bad$_DFF_P_
   eco: spare_c02_o21ai_0 (sg13g2_o21ai_1) drives eco_format_bad_next
   eco: 1 loads of _01914_ moved to _03436_
   trimmed spare_c02_tie_1_net: 5 of 29 paths removed
   cut, to be joined spare_c02_tie_2_net: 9 of 30 paths removed
   eco: 11462 nets held, 14 to route
   eco nets: PASS, 14 changed, all on the list

The 14 nets are the bound in the ECO's configuration: four new gate
outputs, five nets that gain a spare input, three tie nets of
``spare_c02`` and the two nets of REVISION bit 0. The new path into
``format_bad``'s D pin has +2.930 ns of setup slack (func, slow) and
+0.381 ns of hold slack (func, fast).

============================================ ============ ============= ============ ============
Figure                                       eco-free-1   eco-standin-1 eco-base-1   eco-base-2
============================================ ============ ============= ============ ============
Nets on the list                             12           12            13           14
Nets whose pins or wiring changed            8            12            13           14
Changed nets not on the list                 1            0             0            0
``[frozen]`` nets_rerouted                   8            12            13           14
``[frozen]`` cells added, removed, moved     0, 0, 0      0, 0, 0       0, 0, 0      0, 0, 0
``[frozen]`` top metals and base layers      unchanged    unchanged     unchanged    unchanged
Rule and antenna faults, final stage         not run      0, 0          0, 0         0, 0
============================================ ============ ============= ============ ============

eco-base-1 ran sign-off on scratch copies of both DEFs whose clashing nets
had ``_net`` added to their names. On eco-base-2, sign-off's own
configuration ran the lock, design, bench (15 runs), structure,
crossings, equiv, frozen, goals, placement, antenna, routing and timing
groups, and all passed. Equivalence proved the 155 outputs and 1752
registers of the ECO's final netlist equal to the patched RTL synthesized
again. Timing of the base and of the ECO on eco-base-2's build:

=============================================== ============= =============
Figure                                          Base          eco-base-2
=============================================== ============= =============
Sign-off setup slack, worst scene (ns)          +0.512        +0.512
Sign-off hold slack, worst scene (ns)           +0.095        +0.095
Flat setup, func slow (ns)                      +0.306        +0.306
Flat hold, func fast (ns)                       +0.095        +0.095
Stage report of the flow, setup / hold (ns)     +0.419/+0.095 +0.420/+0.095
=============================================== ============= =============

Each step on its own on eco-base-2, with the partition and the base
already built: the patched copy and its synthesis 2.8 s, the edit 1.3 s,
the trim and routing session 2.5 s, the splice 1.3 s, the database from
DEF 1.0 s, the final stage 3.0 s, the GDS 6.0 s and the net check 4.4 s.
The stand-ins took the same within a second a step.

The project's checks on eco-base-2, with the ECO's folder in place of the
base's, all passed: flat timing in both modes at both corners, scan shift
through all five chains (64 spare flops outside them, as in the base),
TopMetal2 spacing, the feed points, and the bus plan, whose flat slack
differs from the base's by 1 ps on two buses. Clock slew has no limit in
the SDCs to measure. The base's placed-design check passed on its placed
and routed DEFs. In the patched copy the four-state check passed, and the
nine assertion runs passed with an acknowledgment latency of 6 cycles at
all four channels. ``make ci-eco`` passed with the committed patch.

What failed or was not checked
------------------------------

* Not run on eco-base-2: gate simulation, coverage, mutants, the supply
  grid, power, IR drop, DRC and LVS of the ECO's GDS, the ``rtl`` and
  ``levels`` checks, and ``make signoff`` as a whole. The flat timing
  sessions ran one after another, where ``make flat-timing`` starts eight
  at once, to keep to four threads.
* The placed-design check's routed mode fails the ECO's DEF on the used
  spare gates, whose inputs are no longer tied, so ``make checks-eco`` runs
  the base's check and ``[frozen]`` covers the ECO's placement.
* No changed net broke an antenna rule, even with the mock's routing held to
  Metal3 in a trial, so the cure by bridges was never exercised.
* The trim's cut of ``spare_c02_tie_2_net`` (both a21oi inputs lifted, each
  alone off the way) was joined by the router. The check of single pins
  before routing does not see such pairs.
* The routing session from the database instead of the DEF did not crash
  in this router. The DEF is kept, since that session saves nothing.
* On the mock, ``[frozen]`` counted ``u_revision.g_bit[0].u_high`` as added,
  because its output had no net there. Release 1.2's base gives both cells
  of every bit a net, and the bases counted no cell added.
