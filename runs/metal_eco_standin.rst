Metal-only ECO stage on stand-in bases
======================================

``make eco-rudp_sender`` takes the base's routed and filled top, runs the
change's edit script on its final database (``flow/metal_eco_edit.tcl``
with ``eco/rudp_1_2_1.tcl``), removes the wires of every net whose pins
changed and lists those nets. A second session reads that design as DEF,
turns every other net into special wiring and routes only the listed nets
(``flow/metal_eco_route.tcl``). Their wiring is spliced into the edited
DEF (``scripts/eco_def.py splice``), and the result goes through the base's
own final stage and GDS merge into ``build/rudp_sender_eco``. The last step
compares the ECO's final DEF with the base's, net by net.

The base of release 1.2 was not built yet, so we ran the stage on two
stand-ins, neither of which is committed:

* eco-standin-1: release-4's routed top, with twelve short nets of the ack
  receiver (``u_ack_receiver.cum[11]`` to ``cum[22]``) routed again and no
  pin changed.
* eco-mock-1: a mock base made from release-4's top after its clock tree,
  with three spare clusters by the ack receiver (``spare_c00`` nearest to
  ``format_bad`` but without an and2, ``spare_c01`` 66 um away, ``spare_c02``
  about 360 um away) and the two tie cells of REVISION bit 0 in the ring node's
  region, whose low cell feeds a spare buffer in place of the register read
  that release 1.1 lacks. The flow's own global route, detailed route,
  repair and final stages then finished it. The release 1.2.1 edit ran on
  it as committed.

Both ran at commit bff1d88 with four threads, and a scratch patch of the
two RTL hunks (``field_bad`` and ``REVISION``) kept in the build folder.

Cause: the router moves neighbours
----------------------------------

Left to itself on the database, the router also moves wires that the edit
did not touch. A scratch script destroyed the twelve nets' wires on
release-4's top and ran global and detailed routing on the database
(eco-free-1). With the
base's layers, 8 nets came out changed and one of them (``net4548``) was
not on the list. With the layers held to Metal5, 776 nets changed, because
the router routes again every net that has wire above its top layer.
Sign-off's ``[frozen]`` check counted 8 rerouted nets there and passed the
bound of 12, since it counts nets and does not name them. The stage's own
net check names them::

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
as violations of its own (345 on eco-standin-1), so its count is no
verdict. The final stage's rule and antenna checks of the whole design,
the router's log and the net check judge instead. The changed nets route
on Metal1 to Metal5, so the top metals stay as they were.

============================================ ==================== ==================== ====================
Figure                                       eco-free-1           eco-standin-1        eco-mock-1
============================================ ==================== ==================== ====================
Nets on the list                             12                   12                   17
Nets whose pins or wiring changed            8                    12                   17
Changed nets not on the list                 1                    0                    0
``[frozen]`` nets_rerouted                   8                    12                   17
``[frozen]`` cells added, removed, moved     0, 0, 0              0, 0, 0              1, 0, 0
``[frozen]`` top metals and base layers      unchanged            unchanged            unchanged
Routing session                              1.0 s                2.3 s                1.9 s
Rule and antenna faults, final stage         not run              0, 0                 0, 0
Setup, hold slack of the top (final stage)   not run              +0.999, +0.071 ns    +0.705, +0.066 ns
============================================ ==================== ==================== ====================

The base's final stage reads +0.999 and +0.071 ns on release-4 and +0.705
and +0.066 ns on the mock base, so neither edit moved the top's slack. On
the mock, the new path into ``format_bad``'s D pin has +3.752 ns of setup
slack (from ``word_data[3]``, func, slow) and +0.322 ns of hold slack (from
``word_data[15]``, func, fast). The edit's own lines::

   eco: cluster spare_c01, 65.6 um from u_ack_receiver.format_bad$_DFF_P_
   eco: spare_c01_nand2_1 (sg13g2_nand2_2) drives eco_format_bad_next
   eco: 1 loads of u_revision.g_bit\[0\].low moved to u_revision.g_bit\[0\].u_high_out
   eco: 11204 nets held, 17 to route
   eco nets: PASS, 17 changed, all on the list

The 17 nets are the touched list that the configuration's bound counts:
seven new gate outputs, six nets that gain a spare input, the two tie nets
of ``spare_c01`` and the two nets of REVISION bit 0.

Steps
-----

Each step on its own, with the partition and the base already built:

============================================== ============== ==============
Step                                           eco-standin-1  eco-mock-1
============================================== ============== ==============
Patched copy and synthesis of the patched top  2.8 s          2.9 s
Edit on the base's final database              0.6 s          1.4 s
Routing session                                2.3 s          1.9 s
Splice                                         1.2 s          1.3 s
Database from the spliced DEF                  0.8 s          0.8 s
Final stage (extraction, netlist, views)       2.7 s          2.7 s
GDS                                            6.2 s          6.2 s
Net check                                      4.7 s          4.6 s
============================================== ============== ==============

The project's checks on eco-standin-1's top, with the ECO's folder in
place of the base's: scan shift passed through all five chains, flat
timing passed in both modes at both corners with the same slack as
release-4 (setup +0.635 ns, hold +0.067 ns, with its sessions run one
after another), TopMetal2 spacing and the feed points passed, the bus plan
was written, and clock slew has no limit in the SDCs to measure. In the
patched copy the four-state check passed and the nine assertion runs
passed, with an acknowledgment latency of 6 cycles at all four channels.

What failed or was not checked
------------------------------

* The real base was not there, so the release 1.2.1 wiring, its
  equivalence with the patched RTL, gate simulation and the whole sign-off
  of ``signoff/rudp_sender_eco.toml`` were not run. The mock carries
  release 1.1's RTL, which has no REVISION, so equivalence there would fail
  by construction.
* On the mock, ``[frozen]`` counted ``u_revision.g_bit[0].u_high`` as added.
  Its output had no net in the mock base, and a cell with no connection is
  counted as added once it gets one. The base must give each revision tie
  cell an output net.
* The first mock named each spare tie cell and its net alike
  (``spare_c00_tie_0``), and the netlist that ``[frozen]`` writes from the
  start DEF could not be read ("Cannot add cell ... a signal with the same
  name"). A tie cell and its net need different names in the base.
* Scan shift on the mock's ECO failed, since the mock's three spare flops
  are on no chain. The base's spare flops must be on a chain, or the check
  must be told of them.
* No changed net broke an antenna rule, even with the mock's routing held to
  Metal3 in a trial, so the cure by bridges was never exercised.
* The routing session from the database instead of the DEF did not crash
  in this router. The DEF is kept, since that session saves nothing.
* The placed-design check reads placed DEF only: on any DEF from the clock
  tree on it loses three chains, so the ECO is covered by the base's check
  and by ``[frozen]``.
* With only the RTL hunks, the ECO's bench failed ``bad_acks`` (ACK_GOOD read
  0x4e, 0x4f expected), which shows that it runs on the patched RTL. Its
  testbench and model hunks were not there yet.
