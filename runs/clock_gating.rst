Clock gating in the flow, gate clones, the per-gate report and insertion
========================================================================

Six builds with ``THREADS=4`` on the current RTL (release 1.3's
base, 79 gates in the partition and 29 in the top), with the per-gate
report and some of sign-off's groups on their layouts, each sign-off run
with its own ``--out``:

* p6-base: commit b5f1d06, the flow of release 1.2. Its partition is
  release-5's, figure for figure (sign-off setup +0.180 ns, latency
  1.353 ns).
* p6-clone-all: commit 1cac698. Every gate of more than eight registers
  is cloned, one clone per leaf cluster, except the MAC output gate.
* p6-slack: commit 0e9284f. Only gates whose enable has under 1.5 ns of
  setup slack after the placement's repair are cloned. Its partition was
  built again at c04d5cb with the ungated list emptied, for sign-off.
* p6-gating: commit c04d5cb. As p6-slack, with the header builder's
  ``slot`` register left ungated.
* p6-clone-all-2: commit c04d5cb with ``gate_clone_slack`` raised to 100 ns
  in the partition's settings for this run alone, so that every gate of
  more than eight registers but the MAC output gate is cloned (173
  clones, 251 gates). Partition only, by ``make final-rudp_channel``.
* p6-clone-all-top: the same at the top, commit 8ba0e16, through the
  post-route repair stage (129 clones, 158 gates).

How the flow handles gates now
------------------------------

After global placement and the first repair, ``flow/clone_gates.tcl``
reads each gate's enable slack. A gate below ``gate_clone_slack`` with
more than ``gate_cluster_size`` (8) registers is split. Its registers are
halved along the wider side of their box until each part fits one leaf,
the gate keeps the part nearest to it and moves to its centre, and each
other part gets a clone (``NAME_cloneN``, net ``NAME_cloneN_clk``) at its
centre, on the gate's own enable, test enable and clock. A second repair
then buffers the enables and ``test_mode`` nets that the clones load.
``clock_gates_whole`` names gates that are never split.

Registers listed in ``ungated_registers`` (flow/settings/LEVEL.tcl) keep
their enable multiplexer in synthesis. The partition lists
``u_builder.slot*``.

After the tree and after routing, ``report_clock_gates`` writes
``reports/6_cts_gates.tsv`` and ``reports/9_eco_gates.tsv``, and
``make clock-gates-LEVEL`` turns them into ``reports/clock_gates.rpt``.
For each gate it gives the registers behind it, the enable setup slack
at the slow and fast corners, the gate's lead (mean arrival of its
registers less the arrival at its clock pin) and the skew of its
registers against the mean of every register on the same clock. The
slack is taken with propagated clocks, so it has already paid the lead
once. In the runs below a gate was flagged when its slack was below its
lead at either corner, which asked for the lead twice. Since release 1.3
the rule is the design review's own: a gate is flagged, and the
target fails, when its enable slack with the tree's clocks is negative,
that is when its slack before the tree was below its lead. Setup repair
after the tree and after routing still adds each gate's lead to the
setup uncertainty of its clock pin, so that it keeps that much in hand.

Why only some gates are cloned
------------------------------

Cloning every gate did what it was meant to do. The largest lead in the
partition fell from 0.776 to 0.507 ns at the slow corner. It also raised
the partition's workload power from 8.997 to 9.864 mW at sign-off
(10.002 mW in p6-clone-all-2). By instance, the 173 clones' latches took
0.34 mW (every clone clocks its latch each cycle) and the free-running
part of the tree grew from 135 buffers and 1.97 mW to 160 buffers and
2.48 mW, because each clone is one more sink there. The buffers behind
the gates took only 0.15 mW before and 0.11 mW after. For a power release that trade is wrong wherever the
enable has room, so a gate is only cloned where its enable is short of
time. The limit of 1.5 ns is twice the lead of a deep subtree (0.75 ns),
since the tree takes the lead off the placed slack and the first rule
of the report asked for as much again. No gate of the current RTL is under it at either
level, so p6-gating has no clones. The new enables will decide how many
there are.

The MAC output gate is kept whole in any case. Its enable comes from
``mac_ready`` 1.5 ns before the edge. In a trial of the tree stage with
the gate cut into five, the clones loaded that net enough to cost more
slack than their shorter lead gave back (enable slack +0.136 ns, against
+0.230 ns for the whole gate in p6-base, after the tree).

The flagged gate
----------------

``u_builder.u_mac_buffer.u_output_gate.u_cell`` is flagged in every run,
after the tree and after routing. From p6-gating's routed report::

  u_builder.u_mac_buffer.u_output_gate.u_cell        33   0.117   0.783  0.523  0.219  -0.028  -0.015  FLAGGED
  rudp_channel 9_eco: 1 flagged of 78 gates

This path, ``mac_ready`` to the gate's enable, is the partition's worst
setup path at sign-off, with +0.180 ns in release-5 and p6-base, +0.285 ns
in p6-slack and +0.134 ns in p6-gating. The path that had been taken for
that figure, the builder's ``slot`` register into ``udp_transport_sum``,
had +0.619 ns at release-5's sign-off. Under the rule the MAC output registers should stay ungated, but
the gate is instantiated in ``rudp_mac_buffer`` so that ``mac_ready`` drives
one gate rather than 33 multiplexers. Leaving it ungated is an RTL
decision, and it stays open. ``make clock-gates-rudp_channel`` fails
until then. The top has no flagged gate.

Gated launch registers
----------------------

In p6-slack the ``slot`` register sat behind ``clockgate$_1`` and reached
the clock at 1.38 ns, 0.11 ns after the checksum registers that it feeds
(1.27 ns). Its path from ``slot[0]`` to ``udp_transport_sum[17]`` had
+0.365 ns at sign-off, second only to the MAC gate's enable (+0.285 ns),
against +0.619 ns in release-5. The repair margin on the MAC gate's
enable had taken slack from it. Ungated in p6-gating, it sits on the tree
with the checksum registers, and the same path has +0.938 ns. Four flops
now run every cycle, a few microwatts each.

The tree of p6-gating came out differently, though, and gave the MAC
gate more lead (0.523 ns after routing, against 0.449 ns in p6-base), so
its enable fell to +0.134 ns, below p6-slack's +0.285 ns. The two builds differ only in the four ``slot`` flops, and the
gain on the ``slot`` path is the one that follows from the change. We
kept the entry, but if the new enables leave the MAC gate the worst path
again, the list is the first thing to try without it.

At the top, p6-base had the distributor's bus registers 0.156 ns after
the mean at the tree, the lateness of gated intake registers that had
been expected there. After routing the largest skews in p6-gating are the acknowledgment
receiver's early ones (``u_channel_gate`` −0.190 ns, ``u_bitmap_gate``
−0.182 ns), whose enables have over 5.9 ns of slack. The top lists no
register as ungated.

Insertion delay
---------------

The tree builder picks its trunk from the set of sinks, and small changes
flip it. In the partition, 14 spare flops took the mean from 1.095 ns
(release-4) to 1.353 ns (release-5), with 675 buffers in 10 levels before
and 461 in 7 after (runs/spare_cells.rst). Here the four ungated ``slot``
flops gave 468 tree buffers in 7 levels and 1.219 ns at sign-off
(p6-gating), where p6-slack without them has 1.373 ns. Cloning every gate
gave 688 buffers in 9 levels and 1.159 ns in the flow (p6-clone-all),
while p6-clone-all-2, with the same clones and the four flops ungated,
came back to 1.359 ns at sign-off. So gating brings the insertion down
only by the builder's draw, not by a property of the gated trees, and a
later netlist can take it back. The top's mean fell by 0.034 ns only,
against the partition's 0.134 ns, and we have not traced why it follows
the partition so little.

Sign-off's ``--only`` run gives 1.883 ns for p6-base's top, against
2.376 ns in release-5's whole run of release 1.2's top. We did not find
what accounts for the gap, so the table compares ``--only`` runs alone,
and release-5's 2.38 ns is not reproduced here.

Results
-------

Flow figures are from ``reports/*_gates.tsv`` and ``*_timing.rpt``, with
the placement estimate after the tree and the flow's extraction after
routing. Sign-off figures are from ``--only clocks,slack,power``, and in
p6-gating the partition's run also took ``equiv``, ``rtl``,
``structure``, ``electrical`` and ``placement``, all passed.

================================== ============= ============= =============
Partition                          p6-base       p6-clone-all  p6-gating
================================== ============= ============= =============
gates from synthesis / after clone 79 / 79       79 / 252      78 / 78
clock buffers (behind gates)       472 (337)     692 (532)     472 (343)
mean insertion, tree, slow / fast  1.364 / 0.603 1.203 / 0.543 1.230 / 0.555
mean insertion, routed             1.335 / 0.560 1.159 / 0.488 1.172 / 0.494
largest lead, routed, slow         0.776         0.507         0.709
largest skew, routed, slow         +0.069        +0.085        −0.064
flagged gates, tree / routed       1 / 1         1 / 1         1 / 1
routed setup / hold (flow)         +0.218/+0.050 +0.222/+0.043 +0.117/+0.053
sign-off setup / hold              +0.180/+0.054 —             +0.134/+0.052
sign-off latency slow/typ/fast     1.353/0.840/  —             1.219/0.763/
                                   0.545                       0.501
sign-off power                     8.997 mW      9.864 mW      8.980 mW
sign-off clock power               2.307 mW      3.112 mW      2.196 mW
================================== ============= ============= =============

================================== ============= ============= =============
Top                                p6-base       p6-clone-all  p6-gating
================================== ============= ============= =============
gates from synthesis / after clone 29 / 29       29 / 158      29 / 29
clock buffers (behind gates)       374 (242)     336 (160)     393 (245)
mean insertion, tree, slow / fast  1.831 / 0.886 1.748 / 0.822 1.811 / 0.845
mean insertion, routed             1.780 / 0.754 —             1.775 / 0.755
largest lead, routed, slow         0.634         —             0.606
largest skew, routed, slow         +0.091        —             −0.190
flagged gates, tree / routed       0 / 0         0 / —         0 / 0
routed setup / hold (flow)         +0.807/+0.080 +0.527/+0.085 +0.779/+0.088
sign-off setup / hold              +0.533/+0.105 —             +0.525/+0.099
sign-off latency slow/typ/fast     1.883/1.178/  —             1.849/1.158/
                                   0.782                       0.762
sign-off power, top's own cells    —             —             34.20 mW
================================== ============= ============= =============

p6-base's per-gate figures come from the same report run on its saved
databases. Lead and insertion are in ns. Clock buffers count every buffer
and inverter on a clock net, the SRAM taps and the partitions' balance
buffers included. p6-clone-all's top counts are from the tree. Its routed
table was written before the report measured skew per clock and is not
given.

Checks
------

p6-clone-all-top, the current cloning after repair at the top, routed
with setup +0.574 ns and hold +0.108 ns in the flow and no flagged gate.
Its largest lead fell from 0.606 to 0.373 ns, and its mean insertion rose
from 1.775 to 1.861 ns, with 469 clock buffers (316 behind gates).

p6-slack's partition at sign-off (``--only slack,clocks,power``): setup
+0.285 ns, hold +0.057 ns, latency 1.373 ns at the slow corner, power
8.963 mW, clock power 2.310 mW.

Sign-off's ``equiv``, ``rtl``, ``structure``, ``clocks`` and ``slack``
passed on p6-clone-all-2's routed partition with its 173 clones (setup
+0.207 ns, hold +0.075 ns, ``--out build/signoff/p6_clone_all_logic``), so
sign-off proves the clones unaided. ``make equiv-rudp_channel`` passed on
p6-clone-all's placed netlist and on p6-gating's. On the clones as they
stand the checker gave no answer (exit 2), because it pairs no clone with
the RTL's enable. The target now merges each clone into its gate first,
after checking that the clone's inputs are the gate's own through
buffers, and proves the merged netlist. For the clones that proof rests
on the structural check.
``make clock-gates-selftest`` (in ``ci-checks``) passes a good table and
fails a flagged gate, a short row and a missing figure, and the merge
fails a clone on another enable and a clone without its gate.
``make check-floorplan`` and ``make scan-shift-rudp_channel`` passed on
p6-clone-all's placement.

Not run: a whole sign-off of either level, the top's power with its
partitions, and the flat timing check. Sign-off's early run of the
partition (``make early``) fails its ``sdc`` check on p6-gating's
placement, because neither SDC sets the ``set_max_transition`` that
release 1.3's limits ask for. That belongs to the constraints. The tree's
SRAM taps and the clock balance ran unchanged. The balance put one
buffer in front of each partition at the tree in p6-gating and none
after routing.
