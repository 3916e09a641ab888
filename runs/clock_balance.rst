Clock balance between the levels and the top's wires over the partitions
=========================================================================

Both trials ran on release-4's databases of the top (commit 8b30789), with
release-4's partition and its views, so that only the scripts changed.
Figures are from the flow's own reports at the slow corner, with the
flow's extraction.

Where the partitions fall behind
--------------------------------

In release-4 the partitions' registers came in about 0.3 ns before the
top's own. We measured the top's mean register latency and the arrival
at the four partitions' ``clk`` pins on each saved database of the run:

============================== ========= ===========================
Database and parasitics        Top mean  Partition clock pins
============================== ========= ===========================
6_cts, placement estimate      1.820 ns  0.658, 0.637, 0.601, 0.610
8_route, placement estimate    1.823 ns  0.658, 0.638, 0.605, 0.611
8_route, flow extraction       1.849 ns  0.530, 0.540, 0.557, 0.532
final, flow extraction         1.847 ns  0.531, 0.542, 0.557, 0.532
final, sign-off's slow SPEF    1.942 ns  0.584, 0.591, 0.590, 0.598
============================== ========= ===========================

The top's mean grows 0.06 ns between the tree (1.759 ns, before the
SRAM taps) and the end of the clock tree stage, where the SRAM clock
buffers load their taps, then 0.03 ns from the estimate to the extracted
wires and 0.10 ns from the flow's extraction to sign-off's maximum RC.
None of it comes from repair. The partitions' pins move the other way by
0.09 ns when the wires are extracted, because their long trunks route on
upper metal, which the placement estimate takes as slower. On top of
that the tree builder balances a partition's clock pin by the latest path
of its timing view (``max_clock_tree_path``, about 1.2 ns at the pin's
slew), while the registers sit at the view's mean (0.991 ns, the timing
view's own session), so the partitions start about 0.2 ns early already
at the tree.

Fix
---

Each timing view of the partition now records its mean register latency
beside it (``rudp_channel.CORNER.latency``), written in the session that
writes the view. The top's clock tree stage and its post-route repair
stage then put buffers (sg13g2_buf_4) in front of each partition's clock
pin, beside it, until the mean of the partition's registers (pin arrival
plus the recorded latency) lies within half a buffer of the top's own
mean. The tree stage works on the placement estimate, and the repair
stage trims what routing changed, before its hold and setup repair.

``balance-eco`` put the buffers in at the repair stage alone: two per
partition, which left the partitions 0.02 to 0.05 ns off. But the hold
repair at global route had already padded the MAC outputs for the early
partition clock, and those chains stayed, so setup fell to +0.52 ns on
``mac2_data[9]`` (ten hold buffers behind ``u_channel2``). With the
buffers put in at the tree (``balance-cts``), the hold repair sees the
later clock from the start:

::

  clock balance: u_channel0 registers 0.171 ns early against the level's own, 1 buffers, 0.045 ns after
  clock balance: u_channel1 registers 0.192 ns early against the level's own, 2 buffers, -0.060 ns after
  ...
  clock balance: u_channel0 registers 0.108 ns early against the level's own, 1 buffers, -0.022 ns after
  clock balance: u_channel1 registers -0.015 ns early against the level's own, 0 buffers, -0.015 ns after

On the final database the top's mean is 1.818 ns and the partitions'
pins arrive at 0.799 to 0.856 ns, so their registers sit at 1.79 to
1.85 ns with the view's 0.991 ns inside.

The top's wires over ``u_channel1``
-----------------------------------

The picture of release 1.1 shows horizontal wires over the north third of
``u_channel1``. They are 21 signal nets of the top on TopMetal2, each
running the full width of the partition (21.4 mm in all) at y = 878 to
1158 um: bits of the acknowledgment dispatch to ``u_channel0`` and
``u_channel1`` (``ackd_cum``, ``ackd_bitmap``) and of the intake's write
data, which the global router took over the partition to get round the
strip's congestion under the second FIFO macro. TopMetal2 is the top's
layer there, and the layout passes every rule, but the wires do not
belong there. The plan keeps the long buses in the strip, and a top wire
over a partition couples into the partition's own TopMetal1 wires (361
signal segments in release-4), which neither level's extraction sees.
They also make one instance's surroundings differ from the other three,
which share one layout and one set of views.

The top's global route now takes all TopMetal2 capacity away over the
partitions. In ``cover-1`` no signal wire of the top lies on TopMetal2
over any partition and detailed routing ends with no violation. Setup at
the end of global route read +0.44 ns there (+0.89 ns in release-4), but
+0.95 ns in ``balance-cts`` with the same cover, so the global route's
estimate moves by that much between runs and we judge the cover by the
final figures below.

Results
-------

============ ============ ======== ======== ============== ===================
Run          Scripts      Setup ns Hold ns  TopMetal2 over Partitions' offset
                                            partitions     at final, ns
============ ============ ======== ======== ============== ===================
release-4    8b30789      +0.999   +0.071   21 nets        0.30 to 0.33 early
balance-eco  41b54b0      +0.996   +0.085   21 nets        0.02 to 0.05 early
cover-1      41b54b0 +    +0.524   +0.090   none           0.02 to 0.03 early
             cover
balance-cts  d9d30e2      +0.749   +0.105   none           within 0.04
============ ============ ======== ======== ============== ===================

``balance-cts`` has 217 more buffers than release-4 (4,478), most of them
hold buffers on the top's paths into the partitions, whose registers now
clock later. The sign-off figures and the flat balance come from the
release run, since these trials reused release-4's partition and were
not signed off.
