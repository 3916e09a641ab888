Planned scan enable tree
========================

Release 1.1 reached its 11,260 scan flops through 2,109 buffers and
inverters on ``scan_en``, 41 levels deep from the top's port, and the
latest enable pin settled 13.0 ns after the port at the slow corner (run
release-4). The placement stage now builds the tree by plan
(``flow/scan_enable_tree.tcl``) and keeps it as built. The same design
then has 1,622 buffers in 6 levels, with the latest pin at 3.4 ns.

Cause
-----

``make enable-tree-LEVEL TREE_BUILD=... TREE_RUN=release-4`` traced the
tree in every stage's database of release-4 and named the stage that made
each cell. The step is read from the cell's name (``rebuffer``,
``fanout``, ``load_slew``, ``max_cap``, ``hold``) and the stage from the
first database that holds it.

=============================== ====================== ======================
Figure (release-4)              rudp_channel           rudp_sender
=============================== ====================== ======================
Buffers and inverters           412                    461
Levels                          22                     35
Enable pins, depth              3 to 22                3 to 35
Made in placement               336 rebuffer           283 rebuffer
Made in the clock tree stage    75 fanout              142 fanout, 12
                                                       rebuffer, 10 load_slew,
                                                       3 max_cap, 2 hold
Made in post-route repair       none                   8 hold
Cells driving one tree cell     190                    129
Inverters fed by an inverter    49 of 90               10 of 12
=============================== ====================== ======================

Most of the tree came from placement, and not from the stage's own
``repair_design``, which leaves ``scan_en`` alone because functional mode
holds it by case analysis. It came from the timing-driven global
placement, which repairs the design twice while it places and keeps the
buffers that it adds. On the new flow the tree script finds that
placement's buffers in front of it (456 in the partition and 322 in the
top, run scanen-1's placement logs). The clock tree stage's
``repair_design -case_ports`` then took out 120 of the partition's and 39
of the top's and added its own.

The depth comes from chains. The commonest cell of the partition drives
one buffer and seven enable pins (105 cells), so the tree runs in long
strings through the flops with a branch at each step. Its deepest path has
22 cells, and six of them in a row drive one buffer and six or seven pins.
In the top the deepest path is a string of 34 ``sg13g2_buf_1`` behind the
port buffer, along the strip, most of them with one or two cells as loads
and no pin, which is how repair crossed the 4.2 mm strip. ``u_channel0``'s
pin hung at depth 19, behind 19 cells, and the other partitions at
depths 3, 9 and 10. Inverter pairs add a level each (49 in the partition).
Hold repair added little to the depth, but it shows how repair treats the
tree: the 0.2 ns hold margin of the top's post-route repair put seven
``hold`` buffers in series between the port buffer and two
``u_ack_station`` flops.

Fix
---

After the port buffers, the placement stage removes the buffers and
inverter pairs that global placement put on ``scan_en`` and fails if a
load would have taken the enable inverted. It then groups the enable pins
by location, eight to a group, by cutting the set in two along the longer
side of its box until each part is one group, and puts a
``scan_enable_tree_*`` buffer at each group's centre. The buffers are
grouped in the same way, level by level, until the port buffer can drive
what is left. The partitions' ``scan_en`` pins join at the last level,
since each is the root of a partition's own tree. A group may span no more
than 2 mm, and no load may lie more than 2 mm from the port buffer without
a repeater. In the top the last level therefore becomes two trunk buffers,
one on each side of the port, each with two partition pins and one or
three of the top's upper buffers. Every driver then grows one size at a
time (``sg13g2_buf_2`` to ``sg13g2_buf_16``) until its loads see no more
than 0.6 ns of slew (0.7 ns in the top, whose first net runs 1.3 mm to
each side of the port) at the slow corner and the placement estimate.
Last, every cell and net of the tree and the port buffer are set
dont_touch, so no later repair rebuffers the tree, resizes it or hangs
hold buffers on it. The antenna diodes that global routing adds beside the
partitions' pins now lift the net's dont_touch for their own connection.

The top's post-route repair kept 0.2 ns of hold margin on ``scan_en``
because flat timing had read its paths into the top's flops about 0.1 ns
tighter than the top alone. That margin is now 0. The repair may no longer
change the tree, so the margin could only change the stage's report, and
the tree's own depth gives the top's flops +0.652 ns of hold at the fast
corner alone and +0.621 ns flat. The routed top of scanen-1 is the same
with and without it (``final.def`` equal).

No delay was needed for hold. Every enable pin now sits at the same depth,
so the shortest insertion at the fast corner is 0.43 ns in the partition
alone and 0.76 ns flat. The clock's lateness behind the reference, the
hold time and the uncertainty take only 0.01 ns and 0.14 ns of that (hold
slack +0.412 and +0.621 ns). Had a delay been needed, one cell right after
the port buffer would be the place, because every pin shares that net, so
one stage delays them all alike and setup has 30 ns to spare. Hold repair
at the leaves adds a chain per failing pin instead, as it did at
``u_ack_station``.

Runs
----

All three were built with ``make final-rudp_channel``, ``make
views-rudp_channel`` and ``make final-rudp_sender``, then sign-off's
``slack,electrical,clocks`` on each level (own ``--out``) and ``make
flat-timing`` on those parasitics with ``FLAT_THREADS=1``.

* release-4: the release run of release 1.1 (commit 8b30789, eight
  threads), read from its build folder.
* scanen-0: the branch's base (commit 4871ed0, THREADS=4). Its partition
  equals release-4's. Its top differs, because the revision wrapper came
  after release-4.
* scanen-1: the planned tree (commit ae16b9d, THREADS=4, same layout as
  commit faf9ff6, which drops the 0.2 ns margin).

Flat figures are the scan enable lines of ``make flat-timing`` (sign-off
parasitics, insertion measured from the top's port). The partition's own
come from the same target's session of the partition alone, and the top
alone from ``make scan-enable-slack-rudp_sender`` on the flow's own
extraction.

================================= ================ ================ ================
Figure                            release-4        scanen-0         scanen-1
================================= ================ ================ ================
Buffers and inverters, flat       2,109            2,017            1,622
Levels, flat                      41               35               6
Partition: buffers, levels        412, 22          412, 22          342, 4
Top: buffers                      461              369              254
Partition alone, insertion, slow  0.450 to 6.237   0.450 to 6.237   1.151 to 2.046
Partition pins, slow              0.927 to 6.413   2.015 to 5.319   0.868 to 1.193
Top's flops, insertion, slow      0.786 to 12.146  1.411 to 7.332   1.951 to 3.026
Flat, insertion, slow             0.786 to 13.047  1.411 to 11.674  1.951 to 3.426
Flat, shortest insertion, fast    0.320            0.519            0.763
Flat ``scan_en`` setup, slow      +20.932          +22.129          +30.115
Flat ``scan_en`` hold, fast       +0.176           +0.426           +0.621
Partition alone setup, slow       +13.009          +13.009          +17.116
Partition alone hold, fast        +0.114           +0.114           +0.412
Top alone setup, slow             +22.199          +26.786          +30.905
Top alone hold, fast              +0.306           +0.446           +0.652
================================= ================ ================ ================

All times are in ns. The placement reports (``5_place_scan_enable.rpt``)
give the tree as the script built it: 341 buffers in the partition (339
``sg13g2_buf_2``, 2 ``sg13g2_buf_4``, the port buffer ``sg13g2_buf_8``)
with slew up to 0.566 ns, and 253 in the top (248 ``sg13g2_buf_2``, 5
``sg13g2_buf_4``, the port buffer ``sg13g2_buf_16``) with 0.664 ns. In
scanen-1's final databases no later stage has added, removed or resized a
cell of either tree (``make enable-tree-LEVEL``).

The rest of each level:

==================================== ================ ================ ================
Figure                               release-4        scanen-0         scanen-1
==================================== ================ ================ ================
Partition sign-off, setup / hold     +0.113 / +0.064  +0.113 / +0.064  +0.181 / +0.056
Partition electrical                 pass             pass             pass
Top sign-off, setup / hold           +0.634 / +0.067  +0.518 / +0.106  −0.123 / +0.102
Top electrical                       pass             fail             fail
Flat func, setup slow / hold fast    +0.635 / +0.067  +0.517 / +0.082  −0.026 / +0.096
Flat shift, setup slow / hold fast   +1.827 / +0.067  +1.826 / +0.082  +1.710 / +0.096
Standard cells, partition (um2)      251,035          251,035          247,887
Standard cells, top (um2)            192,345          202,257          191,441
==================================== ================ ================ ================

Failed or not checked
---------------------

The top fails sign-off in scanen-1, on paths that ``scan_en`` does not
touch. Setup misses by 0.123 ns from ``in_data[38]`` to
``u_intake.in_ready_q``, where an ``sg13g2_xor2_1`` at the west edge
drives 770 um of wire under the FIFO macros with 2.2 ns of slew, and its
repair buffer stands at the far end. Flat timing fails on the same path
(−0.026 ns). The flow's own extraction reads that path at +0.218 ns. The
top's worst setup read 0.44 ns better in the flow than at sign-off in
scanen-0 too (+0.962 against +0.518), where the layout had room for it.
Electrical fails on ``_05718_/X``, an ``sg13g2_and2_1`` with 302.7 fF
against a 300 fF limit. The top's layout differs from scanen-0's
throughout because its synthesis reads the partition's slow view, which
changed, so its placement starts from another netlist. scanen-0 already
failed the top's electrical check (``u_channel0/test_mode`` at 3.101 ns of
slew against 2.507, and two nets over 300 fF), so the current base is not
clean either. A trial with ``eco_setup_margin`` 0.3 in the top (not
committed) passed the top's setup at sign-off (+0.088 ns) and left the
same capacitance failure.

Only sign-off's slack, electrical and clocks checks ran. The whole
sign-off, the hand-off views and documents, and the figures of
doc/integration.rst and the README, which come from release-4, were not
redone. ``make checks`` ran on scanen-1: scan shift through every chain of
both levels, xcheck, TopMetal2 spacing, clock slew and both floorplan
checks passed, and flat timing failed only as above. ``make
equiv-rudp_channel`` proved the placed partition equal to the RTL, and
``make checks-selftest`` passed with the tree's three new cases. The flat
timing target runs its 14 sessions side by side, so it used more than four
threads even at one thread a session. The slew target is checked at the
placement estimate only. The routed trees pass sign-off's electrical check
in the partition, and no tree pin is among the top's failures. The 2 mm
reach was chosen on placement trials of the top on scanen-0's floorplan.
With a slew target of 0.6 ns, 1.0, 1.2 and 1.5 mm gave 9, 7 and 6 levels
and 5.0, 4.1 and 3.3 ns to the latest pin at the placement estimate (the
1.5 mm tree missed the target at 0.70 ns). At 2 mm the tree has 4 levels,
and its trunk net missed 0.6 ns at 0.64 ns with the largest port buffer,
which set the top's target at 0.7 ns (3.3 ns to the latest pin).