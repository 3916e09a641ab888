Metal-only ECO of the top (release 1.2.1)
=========================================

``make eco-rudp_sender`` takes the base's routed and filled top, runs the
change's edit script on its final database (``flow/metal_eco_edit.tcl``
with ``eco/rudp_1_2_1.tcl``), removes the wires of every net whose pins
changed and lists those nets. A second session reads that design as DEF,
turns every other net into special wiring and routes only the listed nets
(``flow/metal_eco_route.tcl``). Their wiring is spliced into the edited
DEF (``scripts/eco_def.py splice``), and the result goes through the base's
own final stage and GDS merge into ``build/rudp_sender_eco``. The last step
compares the ECO's final DEF with the base's, net by net.

We first ran the stage on two stand-ins, while release 1.2 was not built,
and then on release 1.2's base. None of these builds is committed.

* eco-standin-1 (commit bff1d88): release-4's routed top, with twelve
  short nets of the ack receiver (``u_ack_receiver.cum[11]`` to
  ``cum[22]``) routed again and no pin changed.
* eco-mock-1 (commit bff1d88): a mock base made from release-4's top after
  its clock tree, with three spare clusters by the ack receiver and the two
  tie cells of REVISION bit 0, finished by the flow's own stages. The edit
  of that commit (seven spare gates) ran on it.
* eco-base-1 (commit 6107416): release 1.2's base as main's layout run
  left it (spare clusters, kept revision cells, planned scan-enable tree),
  with ``eco/rudp_1_2_1.patch`` applied to the copy of the sources.

All ran with four threads.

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

The routing session makes every net but the listed ones special, with its
shapes as special wires, so the routers only avoid them. The first version
lost the wider spacing of the clock nets that carry ``CTS_NDR_0``, because
special wiring has no non-default rule. The router's rule check of the
whole design still read 0 violations, but the final stage warned of metal
inside a non-default rule's spacing at 3 places by ``clknet_8_18__f_clk``.
The session now puts an obstruction around each such held shape within
5 um of the listed nets' guides (``eco_guide_reach``), reaching as far as
the rule's spacing. The router counts these obstructions over held wires
as violations of its own (345 on eco-standin-1, 811 on eco-base-1), so its
count is no verdict. The final stage's rule and antenna checks of the whole
design, the router's log and the net check judge instead. The changed nets
route on Metal1 to Metal5, so the top metals stay as they were.

The edit on release 1.2's base
------------------------------

Earlier tries on the base failed, each for a reason that the edit stage
now checks before routing:

* The seven-gate edit took ``spare_c02_nor2_1``, whose input B lies under
  the Metal2 trunk of the gated clock ``_00334_``. With that wire held, one
  Metal1 spacing fault between the gate's two new inputs stayed to the end
  of the route, with the obstructions and without them, and other pin
  orders shorted to the trunk. A five-gate form with an ``o21ai`` left one
  fault at that gate's output, and the gate has a pin under a signal's
  Metal2. The
  edit stage now takes no spare gate with a pin under another net's Metal2
  (the cluster's own tie nets aside, since they are routed again), and
  prints the 51 of the top's spare cells that this rules out.
* The next form routed clean, but sign-off's fanout check failed
  ``u_ack_receiver.word_index[2]`` at 9 loads, against the kit's limit of
  8. A new load may no longer take a net past 8, and the edit takes
  ``upper_zero`` from the design's own NOR of ``word_index[3:2]``
  (``_03452_``, 5 loads) where it finds one.

The committed edit uses four gates of ``spare_c02`` (85 um from
``format_bad``): an and2, an a21oi, an inverter and a mux2 whose select is
``word_index[1]``. Its lines::

   eco: _03452_ (sg13g2_nor2_2) already gives _00338_
   eco: cluster spare_c02, 85.1 um from u_ack_receiver.format_bad$_DFF_P_
   eco: spare_c02_mux2_0 (sg13g2_mux2_1) drives eco_format_bad_next
   eco: 1 loads of _01914_ moved to _03436_
   eco: 10970 nets held, 13 to route
   eco nets: PASS, 13 changed, all on the list

The 13 nets are the bound in the ECO's configuration: four new gate
outputs, five nets that gain a spare input, two tie nets of ``spare_c02``
and the two nets of REVISION bit 0. On the ECO's final database the new
path into ``format_bad``'s D pin has +2.882 ns of setup slack (func, slow)
and +0.318 ns of hold slack (func, fast).

Sign-off's netlist reader refused both the base and the ECO, because that
build of the base named each buffer of the scan-enable tree and its net
alike (``scan_enable_tree_1_0``); the flow has named them apart since
commit ddc7309. For the sign-off figures below, a scratch copy of each
final DEF had those 253 nets renamed with ``_net``, and a scratch
configuration pointed at the copies. Nothing else differed from
``signoff/rudp_sender_eco.toml``.

============================================ ==================== ==================== ====================
Figure                                       eco-free-1           eco-standin-1        eco-base-1
============================================ ==================== ==================== ====================
Nets on the list                             12                   12                   13
Nets whose pins or wiring changed            8                    12                   13
Changed nets not on the list                 1                    0                    0
``[frozen]`` nets_rerouted                   8                    12                   13
``[frozen]`` cells added, removed, moved     0, 0, 0              0, 0, 0              0, 0, 0
``[frozen]`` top metals and base layers      unchanged            unchanged            unchanged
Routing session                              1.0 s                2.3 s                2.0 s
Rule and antenna faults, final stage         not run              0, 0                 0, 0
============================================ ==================== ==================== ====================

On eco-base-1, sign-off's lock, design, bench (15 runs), structure,
equiv, frozen, goals, placement, antenna, routing and timing groups all
passed. Equivalence proved the 155 outputs and 1752 registers of the ECO's
final netlist equal to the patched RTL synthesized again. Timing of the
base and of the ECO, each from sign-off's own extraction:

=============================================== ============= =============
Figure                                          Base          eco-base-1
=============================================== ============= =============
Setup slack, worst scene (ns)                   +0.817        +0.817
Hold slack, worst scene (ns)                    +0.017        +0.017
Flat setup, func slow (ns)                      +0.619        +0.619
Flat hold, func fast (ns)                       +0.082        +0.082
Stage report of the flow, setup / hold (ns)     +0.666/+0.056 +0.666/+0.056
=============================================== ============= =============

Steps
-----

Each step on its own, with the partition and the base already built:

============================================== ============== ============== ==============
Step                                           eco-standin-1  eco-mock-1     eco-base-1
============================================== ============== ============== ==============
Patched copy and synthesis of the patched top  2.8 s          2.9 s          2.8 s
Edit on the base's final database              0.6 s          1.4 s          1.2 s
Routing session                                2.3 s          1.9 s          2.0 s
Splice                                         1.2 s          1.3 s          1.2 s
Database from the spliced DEF                  0.8 s          0.8 s          0.8 s
Final stage (extraction, netlist, views)       2.7 s          2.7 s          2.9 s
GDS                                            6.2 s          6.2 s          6.0 s
Net check                                      4.7 s          4.6 s          4.4 s
============================================== ============== ============== ==============

The project's checks on eco-base-1, with the ECO's folder in place of the
base's: scan shift passed through all five chains, with 64 spare flops
outside them as the base has them. TopMetal2 spacing and the feed points
passed, and clock slew has no limit in the SDCs to measure. In the patched
copy the four-state check passed, and the nine assertion runs passed with
an acknowledgment latency of 6 cycles at all four channels. The
``ci-eco`` step passed with the committed patch (lock, design, bench).

What failed or was not checked
------------------------------

* Flat timing failed on the base and on eco-base-1 alike: the top's
  extracted SPEF gives ``scan_enable_tree_4_252/X`` only partial
  parasitics, and sign-off's extraction of the partition leaves 341
  ``scan_enable_tree_*`` nets without any, likely the same clash of names.
  The slack figures above were read from those failing reports, and the
  bus plan refuses them. The base with the later commits was not built
  here, so the ECO has not run on it.
* The placed-design check failed on that base's own DEFs (``u_revision``:
  88% of its 16 cells in the ring node's region), which commit aacb8ed
  has mended in the flow since. Its routed mode also
  fails the ECO's DEF on the used spare gates, whose inputs are no longer
  tied, so ``make checks-eco`` runs the base's check, and ``[frozen]``
  covers the ECO's placement.
* Not run on eco-base-1: gate simulation, coverage, mutants, crossings,
  the supply grid, power, IR drop, DRC and LVS of the ECO's GDS, and the
  ``rtl`` and ``levels`` checks, and ``make signoff`` as a whole.
* No changed net broke an antenna rule, even with the mock's routing held
  to Metal3 in a trial, so the cure by bridges was never exercised.
* The routing session from the database instead of the DEF did not crash
  in this router. The DEF is kept, since that session saves nothing.
* On the mock, ``[frozen]`` counted ``u_revision.g_bit[0].u_high`` as added,
  because its output had no net there. Release 1.2's base gives both cells
  of every bit a net, and eco-base-1 counted no cell added.
