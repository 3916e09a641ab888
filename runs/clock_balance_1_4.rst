Clock balance of release 1.4
============================

In release 1.3 (run release-8) the partitions' registers came in up to
0.16 ns before the top's own, and all ``clk`` registers spread over
0.507 ns at the slow corner. We traced both on release-8's routed
layouts with ``make clock-trace`` (scripts/clock_trace.tcl: flat
netlists, sign-off's SPEF of each level, the functional SDC), fixed the
balance step, and tried it in twelve builds of both levels (balance-1 to
balance-12) and one failed release run (release-9) before the release
run, release-10.

Where the offsets came from
---------------------------

Release-8 at the slow corner, sign-off's parasitics. The pin figure is
the arrival at the first cells inside the partition, and internal is
the partition's register mean after it:

=========== ======== ======== ========= ======== ============================
Instance    Pin ns   Internal Registers Offset   Buffers in front of ``clk``
=========== ======== ======== ========= ======== ============================
u_channel0  1.147    1.240    2.387     +0.022   two ``buf_4`` (tree stage)
u_channel1  0.966    1.239    2.206     -0.159   one ``buf_4``
u_channel2  1.019    1.240    2.258     -0.107   one ``buf_4``
u_channel3  1.011    1.239    2.251     -0.114   one ``buf_4``
=========== ======== ======== ========= ======== ============================

The post-route stage had measured u_channel1 to u_channel3 as 0.046,
0.017 and 0.021 ns early and u_channel0 0.124 ns late, and stopped. Four
errors lay between its figures and sign-off's:

- The flow extracted at the rules' nominal capacitance, and sign-off's
  slow corner takes it 12% higher. Timing the routed top alone, the top's
  own mean was 2.247 ns on the flow's SPEF, 2.361 ns on the same SPEF with
  its capacitance unit scaled by 1.12, and 2.365 ns on sign-off's.
- The balance used the late arrival at the partition's pin, which is
  0.05 ns after the midpoint of early and late that sign-off counts.
- The partition's timing view gave a latency of 1.183 ns, taken on the
  flow's nominal extraction with an ideal edge at the clock port, where
  sign-off's parasitics and the SDC's driver on the port give the
  partition alone 1.259 ns. Release 1.4 takes the view on OpenROAD's
  extraction with that driver, 1.343 ns (release-10). Its root inverter
  now stays ``inv_2``, which release 1.3's repair had grown to ``inv_4``
  on the router's extraction.
- The step added only ``buf_4`` (0.14 ns) and kept a buffer only if it
  did not overshoot, and it never took one out: u_channel0's two buffers
  from the tree stage were one too many once routed.

The router's own extraction differed from sign-off's too. At the
typical corner, where neither scales, it read the top's own mean 0.025 ns
early in release-8 and 0.056 ns early in balance-6, whose gates had moved
to new taps. The post-route and final stages now extract in OpenROAD
(tools/README.rst).

The late registers of the top sit behind its clock gates. The tree
balanced them on the placement estimate; global routing spread them:

========================================= ========= ========== ======== ========
Gated group (release-8)                   Registers 6_cts est. 7_grt    Final
========================================= ========= ========== ======== ========
``u_intake.u_stored_gate``                10        +0.057     +0.286   +0.251
``u_credit_station0.u_data_gate``         5         +0.025     +0.246   +0.224
``u_answer_station0.u_data_gate``         32        +0.045     +0.220   +0.193
``u_intake.g_queue[0].u_entry_gate``      69        +0.010     +0.179   +0.120
``u_register_station.u_data_gate``        39        -0.072     -0.177   -0.115
========================================= ========= ========== ======== ========

Offsets against the top's own mean at the slow corner, on each stage's
database (placement estimate, global-route estimate, extraction with
the 12%). The post-route stage also resizes the clock tree for slew,
which took the top's own mean from 2.514 to 2.359 ns between routing and
the final database.

The fix
-------

The post-route stage now takes the balance buffers of earlier passes
out, and builds each chain again on the extraction: every buffer is
tried as ``buf_4``, ``buf_8`` and ``buf_16``, the size whose own delay
lands closest stays, and the chain stops within 0.04 ns. A buffer counts
by its own delay because a net whose pins changed loses its extracted
wire until the next extraction, which in balance-10 made the last pass
read its buffers about 0.05 ns short. The top's gated groups are
balanced in the same pass, first: a late group's gate moves to a net of
the tree within 250 um that comes at most 0.2 ns too early and has a
sharp edge, with balance buffers for the rest, and an early group gets
buffers in front of its gate. The partitions then aim at the same mean.

The groups do not aim at the mean as built, because the tree builder's
own mean moved by up to 0.17 ns between builds (balance-6: 2.425 ns on
the estimate, balance-7: 2.095 ns, release-8: 2.235 ns). They aim where
the top's own mean sits as far inside release 1.3's window at the slow
corner as at the fast one, with the gap that the previous pass left
between the groups' aim and the mean added back. The stage measures and
trims again after each of the next two extractions. Hold buffers of the
tree and global-route stages are taken out before the first pass and
hold is repaired again with 0.05 ns, because those stages had read the
top's registers up to 0.24 ns late at the fast corner. A trunk wire that
the largest driver cannot take under 0.21 ns gets a repeater halfway
along it.

Trials
------

Each trial rebuilt both levels from synthesis, with the flow as it stood
in the work tree. The figures come from the flow's reports and from
``clock_trace.tcl`` on the flow's SPEFs (scaled to the corner), except
where a sign-off run is named. Offsets are the partitions' means against
the top's own at the slow corner.

=========== ============================================ =============================================== ==========================================
Trial       Change                                       Result                                          Next
=========== ============================================ =============================================== ==========================================
balance-1   corner RC, sizes 1 to 16, gates moved or     post-route stage stopped: a grown fixed         a grown fixed cell may move once
            buffered                                     ``scan_en`` buffer overlapped its neighbour
balance-2   as balance-1                                 stopped on a destroyed balance buffer; a gate   instances listed first; no taps on macro
                                                         taken onto an SRAM's clock net; queue gates     or balance nets; taps at most 0.2 ns early
                                                         moved to taps 0.8 ns early
balance-3   as balance-2                                 mean 2.372 ns, offsets -0.001 to +0.041 ns,     hold buffers rebuilt after the balance
                                                         spread 0.328 ns; but 3,159 hold buffers
                                                         (1,955 in release-8) and a MAC output at
                                                         +0.018 ns behind 12 of them; sign-off timing
                                                         (try3): two pins at 1.014 and 1.009 ns slew
balance-4   hold rebuilt at 0 ns margin                  1,085 hold buffers, setup +0.765 ns, spread     partition latency with the clock driver
                                                         0.396 ns, u_channel0 +0.066 ns
balance-5   latency with the SDC's driver, gate          spread 0.377 ns, offsets -0.008 to +0.037 ns,   only sizes 4 to 16 at a partition's pin
            tolerance 0.04 ns                            internal latency 1.267 to 1.295 ns by the
                                                         size in front of the pin
balance-6   sizes 4, 8 and 16                            flow: spread 0.369 ns; sign-off SPEFs: the      OpenROAD extraction, hold margin 0.05 ns
                                                         top's mean 2.416 / 1.521 / 1.001 ns
                                                         (+0.051 / +0.062 / +0.059), flat hold
                                                         -0.001 ns at ``ack_ready``
balance-7   OpenROAD extraction, hold margin 0.05 ns     the tree came out at 2.095 ns on the estimate;  gated groups aim at a fixed mean
                                                         the top's mean 2.201 / 1.392 / 0.930 ns
balance-8   gated groups aim at 2.33 ns and go first     sign-off SPEFs: the top's mean 2.323 / 1.471 /  release run
                                                         0.985 ns, offsets -0.063 to +0.002 ns at every
                                                         corner, spread 0.288 ns; sign-off timing top
                                                         +0.860 / +0.065 ns, partition +0.251 / +0.073
                                                         ns; flat +0.578 / +0.069 ns
release-9   balance-8 from a clean clone (6f80d5f)       SIGNOFF PASS at both levels and every other     repeaters on trunk wires, no taps with a
                                                         project check passed, but the clock slew check  slow edge
                                                         failed: ``clkbuf_7_0__f_clk/A`` at 0.250 ns
                                                         against 0.23, on a 2.3 mm trunk net that the
                                                         tree had built on the estimate
balance-9   repeaters over 0.21 ns                       four repeaters, clock path slew 0.202 ns; the   aim from both corners
                                                         top's mean 2.349 / 1.486 / 0.993 ns, fast
                                                         +0.051 ns over the window
balance-10  aim from the slow and fast means             2.352 / 1.484 / 0.989 ns: the last pass had     buffers counted by their own delay
                                                         read 2.321 ns and aimed 2.329
balance-11  buffers by their own delay, partitions aim   a new tree (the tree stage's balance changed);  the gap between aim and mean added back
            with the groups                              passes agree with the next extraction (2.313,
                                                         2.317, final 2.316 ns), but slow -0.049 ns
balance-12  gap added back                               2.328 / 1.469 / 0.980 ns (-0.037 / +0.010 /     release run
                                                         +0.038), offsets -0.052 to -0.001 ns, spread
                                                         0.296 ns, clock path slew 0.200 ns, flat
                                                         +0.578 / +0.078 ns
=========== ============================================ =============================================== ==========================================

A tree's own mean scales by 2.37 to 2.51 from the fast corner to the
slow one (balance-12 and release-8), and balance buffers by about 2.4, so
buffers can move the top's mean to release 1.3's at one corner but not at
all three when the tree comes out with a different scale. Balance-12
sits 0.037 ns under release 1.3 at the slow corner and 0.038 ns over it at
the fast one, with 0.05 ns allowed. A tree that scales further from 2.51
would leave less.

Figures of balance-1 to balance-5 come from the router's extraction
scaled to the corner, and of balance-7 on from OpenROAD's, which equals
sign-off's; balance-6's sign-off figures are from sign-off's own
parasitics.
