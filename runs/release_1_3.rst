Release 1.3 (runs release-6 to release-8)
=========================================

Run release-8 built commit 8adab86 from a clean clone into an empty
build folder with ``make signoff SIGNOFF_FLAGS=--record
RUN_NAME=release-8`` (8 threads for the layout, 12 sign-off jobs). It
built both levels to GDS and signed off both, in 27 minutes,
ending with exit 0::

  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks then passed: flat timing in both modes at the
slow, typical and fast corners, the scan shift through every chain, the
four-state check, the TopMetal2 spacing, the clock slew, the ``scan_en``
slew, the clock gate report, the feed points, the placed-design check,
the spare-pin access, the bus plan and the acknowledgment latency (6
cycles at every channel). ``make handoff`` afterwards built the views of
release 1.3 and read back all 16 files.

``--record`` was given because the layouts changed on purpose, so the
``record`` check wrote the figures to ``runs/signoff.csv`` and compared
nothing. That file, rewritten in the clone by the run, was committed
afterwards with the run's pictures and generated documents.

The two runs before it
----------------------

Release-6 (commit c251acc) signed off the partition and failed the top's
electrical check on three pins over the new 1.0 ns data limit at the
slow corner, the worst ``u_channel0/test_mode`` at 1.095 ns. A setup
repair buffer (``sg13g2_buf_2``) drove that net after the post-route
stage had sized ``test_mode``'s tree, and sign-off's slow corner read it
1.3 times higher than the flow's extraction (0.84 ns). The tree is now
sized to 0.6 ns after setup repair and again in every round on the
extracted wires. The next build (int-3) then left one repair buffer's
input at 1.002 ns, so the top's post-route repair keeps 25% of slew
margin instead of 15%.

Release-7 (commit 2bb7e7a) signed off both levels (partition
+0.260/+0.070 ns, top +0.915/+0.046 ns, 4.93 and 51.39 mW), and then
failed the project's clock slew check at the top: a gated subtree's
``sg13g2_inv_2`` drove its net at 0.30 ns against the 0.23 ns clock path
limit at the slow corner. The net read 0.16 ns when the post-route stage
sized the trees; an inverter below it was resized afterwards, so the net
was routed again and came out longer. The trees are now sized again in
every round on the extracted wires (int-5: clock slew, electrical, slack
and flat timing all pass). Every other project check of release-7 had
passed when run by hand on its build.

Against release 1.2
-------------------

Figures from each run's sign-off (power at the typical corner on the
workload, slack at the slow and fast corners) and from
``scripts/power_report.py`` on its sign-off folder and final netlist.
Clock buffers are every buffer and inverter between ``clk`` and a
register or gate, clock-balance buffers included.

The partition:

================================== ================== ==================
Figure                             Release-5          Release-8         
================================== ================== ==================
Workload power (sign-off)          9.00 mW            4.93 mW
Registers                          4.04 mW (2,391)    1.47 mW (2,413)
Clock buffers                      2.12 mW (472)      1.36 mW (482)
Clock gates                        0.18 mW (79)       0.43 mW (194)
SRAMs                              1.25 mW (4)        0.76 mW (4)
Other cells                        1.41 mW (8,139)    0.92 mW (8,790)
Gated flops                        1,803 of 2,391     2,331 of 2,413
Ungated flops                      588, 3.14 mW       82, 0.41 mW
Clock power (sign-off)             2.31 mW            1.79 mW
Mean clk insertion, slow           1.353 ns           1.258 ns
Mean clk insertion, typical / fast 0.840 / 0.545 ns   0.778 / 0.508 ns
Synthesized cells                  8,785              9,001
Cell area                          250,779 um2        257,605 um2
Die area                           1,096,778 um2      1,096,778 um2
Setup / hold slack (sign-off)      +0.180 / +0.054 ns +0.260 / +0.070 ns
Static IR drop                     0.065%             0.051%
================================== ================== ==================

The top's own cells (the power row includes the four partitions, each at
its own run's figure):

================================== ================== ==================
Figure                             Release-5          Release-8         
================================== ================== ==================
Workload power (sign-off)          70.25 mW           51.40 mW
Registers                          7.70 mW (1,760)    5.41 mW (1,760)
Clock buffers                      2.83 mW (366)      1.91 mW (351)
Clock gates                        0.07 mW (29)       0.11 mW (47)
SRAMs                              19.08 mW (2)       19.09 mW (2)
Other cells                        4.59 mW (8,076)    5.13 mW (8,502)
Gated flops                        1,123 of 1,613     1,504 of 1,613
Ungated flops                      637, 3.18 mW       256, 0.68 mW
Clock power (sign-off)             2.93 mW            2.04 mW
Mean clk insertion, slow           2.376 ns           2.365 ns
Mean clk insertion, typical / fast 1.467 / 0.950 ns   1.459 / 0.942 ns
Synthesized cells                  4,896              4,907
Cell area                          199,038 um2        203,643 um2
Die area                           5,911,596 um2      5,911,596 um2
Setup / hold slack (sign-off)      +0.512 / +0.095 ns +0.904 / +0.077 ns
Static IR drop                     0.751%             0.663%
================================== ================== ==================

The partition's power fell by 4.07 mW (45%), mostly in its registers and
clock buffers: 2,331 of its 2,413 flops now sit behind a gate. The top's
own cells fell by 2.60 mW, from 34.26 to 31.66 mW, and with four partitions at their
own figure the top with its partitions comes to 51.40 mW. The
FIFO SRAMs' 19.1 mW is the same, as planned. The clock gates cost more
(194 gates in the partition against 79), and each gate's latch clocks
every cycle.

Insertion delay
---------------

The mean ``clk`` insertion of the partition is 1.258 ns at the slow
corner (1.353 in release-5), and of the top 2.365 ns
(2.376). The top follows the partition's latency, which its
timing views record. The partition's figure moved by up to 0.15 ns
between closely related builds during this work (runs/clock_gating.rst),
because the tree builder chooses its trunk anew when its sinks change.
The spare flops of release 1.2 did not add a level; they changed that
choice. Release 1.3 reports the figure per level and does not bound it.

What was not run
----------------

The kit's density rules, and ``make enable-mutants`` as part of the
release run (it ran on its own as enable-mutants-1 at commit c251acc,
whose RTL and testbench are release 1.3's: 50 of 56 caught and 6 listed
survivors). The metal-only
stage was not run on release 1.3's base.
