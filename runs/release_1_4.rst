Release 1.4 (runs release-9 and release-10)
===========================================

Run release-10 built commit 32af997 from a clean clone into an empty
build folder with ``make signoff SIGNOFF_FLAGS=--record
RUN_NAME=release-10`` (8 threads for the layout). It built both levels
to GDS and signed off both, in 27 minutes, ending with exit 0::

  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks then passed, the two new ones among them::

  check_pins rudp_channel: all 251 pins as assigned in build/rudp_channel/final.def: PASS
  check_pins rudp_sender: all 292 pins as assigned in build/rudp_sender/final.def: PASS
  corner    top mean  handed   shift  u_channel0  u_channel1  u_channel2  u_channel3  spread
  fast         0.980   0.942  +0.038      -0.046      -0.023      -0.038      -0.010   0.142
  slow         2.328   2.365  -0.037      -0.043      -0.001      -0.042      -0.029   0.296
  typical      1.469   1.459  +0.010      -0.052      -0.025      -0.050      -0.026   0.193
  clock balance: PASS

Flat timing passed in both modes at the slow, typical and fast corners
(+0.578 ns setup, +0.078 ns hold), and so did the scan shift through
every chain, the four-state check, the TopMetal2 spacing, the clock slew
(0.198 ns in the partition and 0.200 ns at the top against 0.23 ns), the
``scan_en`` slew, the clock gate report (none of 194 and 47 gates
flagged), the feed points, the placed-design check, the spare-pin access
(0 pins at both levels), the bus plan and the acknowledgment latency (6
cycles at every channel).

The run's layout equals that of trial balance-12 (runs/clock_balance_1_4.rst).
``make handoff`` at da16088 built the views of release 1.4 and read back
all 16 files, and again at 4addfd9, whose manifest and SDC header no
longer carry release 1.2.1's wording. At 32af997 it had failed its standalone SDC check: the
SDC's latency now counts with sign-off's corner capacitance, while the
check still timed the top's nominal SPEF, so the port tables differed by
0.16 ns. The check now reads a copy of the SPEF scaled to the corner. The
views themselves were not changed.

``--record`` was given because the layouts changed on purpose, so the
``record`` check wrote the figures to ``runs/signoff.csv`` and compared
nothing. That file was committed afterwards with the run's pictures and
generated documents.

The run before it
-----------------

Release-9 (commit 6f80d5f) signed off both levels (partition
+0.251/+0.073 ns, top +0.860/+0.065 ns, 4.94 and 51.96 mW) and passed
every project check but the clock slew at the top::

  clock slew rudp_sender func slow: 2767 pins, 1 over the limit, worst 0.250 ns at clkbuf_7_0__f_clk/A (limit 0.230 ns)

The tree had built a 2.3 mm trunk net on the placement estimate, whose
driver was already ``sg13g2_buf_16``. Such a wire now gets a repeater
halfway along it in the post-route stage, and a gate is no longer moved
onto a tap whose edge is over 0.19 ns. That changed the top's tree, and
the aim of the gated groups was made to follow it (trials balance-9 to
balance-12).

Against release 1.3
-------------------

Figures from each run's sign-off (power at the typical corner on the
workload, slack at the slow and fast corners), its flat timing with
sign-off's parasitics, and ``scripts/power_report.py``. Clock buffers
are every buffer and inverter between ``clk`` and a register or gate,
balance buffers and repeaters included.

The partition:

========================================== ======================= =======================
Figure                                     Release-8               Release-10
========================================== ======================= =======================
Mean clk insertion alone, slow             1.259 ns                1.343 ns
Mean clk insertion alone, typical / fast   0.778 / 0.508 ns        0.822 / 0.532 ns
Spread of its registers, slow              0.202 ns                0.201 ns
Clock buffers                              482, 1.36 mW            482, 1.36 mW
Clock power                                1.79 mW                 1.79 mW
Workload power                             4.93 mW                 4.94 mW
Setup / hold slack                         +0.260 / +0.070 ns      +0.251 / +0.073 ns
========================================== ======================= =======================

The top and the flat design:

========================================== ======================= =======================
Figure                                     Release-8               Release-10
========================================== ======================= =======================
Top's own mean clk insertion, slow         2.365 ns                2.328 ns
Top's own mean, typical / fast             1.459 / 0.942 ns        1.469 / 0.980 ns
Partitions against it, slow                +0.022 to -0.159 ns     -0.001 to -0.043 ns
Spread of the top's own registers, slow    0.473 ns                0.290 ns
Spread of all clk registers, slow          0.507 ns                0.296 ns
Clock buffers of the top                   351, 1.91 mW            387, 2.25 mW
Clock power of the top                     2.04 mW                 2.40 mW
Workload power with partitions             51.40 mW                51.72 mW
Setup / hold slack of the top              +0.904 / +0.077 ns      +1.070 / +0.069 ns
Flat setup / hold slack                    +0.578 / +0.077 ns      +0.578 / +0.078 ns
========================================== ======================= =======================

The partition's longer insertion comes from its root clock inverter,
which release 1.3's repair grew to ``inv_4`` on the router's extraction
and which now stays ``inv_2``. Its timing view takes that latency, so the
top balances to it. The top spends 0.36 mW more on its clock for the
balance buffers and repeaters.

``make enable-mutants`` ran afterwards on the same build at da16088,
whose RTL and testbench are those of 32af997 (run enable-mutants-3, 10
minutes): 51 of 56 caught, the ``armed`` mutant among them by the
``timeouts`` run alone, and the other 5 listed. The kit's density rules
were not run.
