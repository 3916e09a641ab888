Release 1.1 run
===============

Release 1.1 is the compact outline of runs/compact_outline.rst with
``scan_en`` timed in scan shift (runs/scan_enable.rst), on the RTL and
testbench of release 1.0. Like release 1.0 it was judged by one command
on a fresh clone of one commit, with ``build/`` linked to an empty folder
under /var/cache::

  make signoff SIGNOFF_FLAGS=--record RUN_NAME=release-4

``--record`` writes each level's figures to runs/signoff.csv instead of
comparing them, because both layouts changed on purpose. The check
``record`` is therefore N/A in the release run.

Run release-3 (failed)
----------------------

The first release run, on commit 4e7055a, took 25 min 15 s and exited 2.
Both sign-offs passed (``rudp_channel`` setup +0.113 ns and hold
+0.064 ns, ``rudp_sender`` setup +0.646 ns and hold +0.059 ns), but flat
timing in shift failed on two paths::

  flat timing shift slow: FAIL, setup 1.827 ns, hold -0.035 ns
  flat timing shift fast: FAIL, setup 1.934 ns, hold -0.007 ns

  u_ack_station.data_out[31]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    1.87    1.83   -0.04 (VIOLATED)
  u_ack_station.data_out[47]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    1.87    1.83   -0.04 (VIOLATED)

Both run from the ``scan_en`` port to the scan enable of two flops of the
acknowledgment station. The top alone had timed them with a little
positive slack. Flat timing counts the port's minimum delay of 0 ns from
the mean clock arrival over the registers of both levels, which is
earlier than the top's own mean (1.678 against 1.943 ns at the slow
corner in release-4), so the same paths read about 0.1 ns tighter, as
the functional inputs did before the repair stage gave them a margin
(runs/eco_stage.rst). A margin on the clock pins of the flops that
``scan_en`` reaches would pad every functional path into all 1,752 of the
top's scan flops. The top's repair stage now keeps 0.2 ns of hold margin
on ``scan_en`` in shift instead, by an earlier minimum input delay of the
port in that stage alone (commit 8b30789). The stage then put the two
station flops at +0.31 ns at the fast corner at the top alone, and flat
timing in shift passed at +0.067 ns on the working build before the next
release run.

Run release-4
-------------

Commit 8b30789, the same command, 27 min 3 s of wall time (23:08:24 to
23:35:27 UTC), exit 0. ``make handoff`` then failed once on the top's
timing model in shift::

  FAIL: scan_en: setup slack model 22.740 ns, netlist 22.327 ns
  handoff sdc shift, model: FAIL

The shift SDC bounds ``scan_en`` with ``-ignore_clock_latency``, as it
does the two resets in both modes, and the model folds the top's clock
latency into that port's arcs, so it reads the port 0.41 ns looser than
the netlist. ``scan_en`` joined the resets as a known gap of that
comparison, which reports such a port apart from the others and does not
judge it (commit 86e1371, ``mk/handoff.mk`` alone). ``make handoff``
then passed in the same clone in 23 s and read back all 16 views, and
``make pictures`` and ``make docs-update RUN_NAME=release-4`` wrote the
pictures, ``doc/budgets.rst`` and ``doc/bus_plan.rst`` that are
committed from it, with runs/signoff.csv.

=========================================== ======== ==========================================
Step                                        Verdict  Main figures
=========================================== ======== ==========================================
both levels to GDS, repair stage included   done     5 min 41 s with synthesis
sign-off of ``rudp_channel``                PASS     29 passed, 6 min 56 s
sign-off of ``rudp_sender``                 PASS     30 passed, 13 min 31 s
power feed points (``check-power-sources``) pass     the committed feed points match the DEF
scan shift, partition                       PASS     4 chains, 595/595/595/592 flops
scan shift, top with the partitions         PASS     5 chains, 2782/2782/2782/2767/147 flops
four-state check after reset                PASS     311 samples, 0 unknown
flat timing, func and shift, slow and fast  PASS     setup +0.635 ns, hold +0.067 ns
``scan_en`` to every scan flop, flat        PASS     2,109 buffers and inverters, 41 levels
TopMetal2 spacing                           PASS     none wider than 5 um
clock slew                                  PASS     no SDC sets a clock-path slew limit
own checks' bad cases                       PASS     every case fails as it should
interface assertions and ack latency        PASS     9 runs, 6 cycles at every channel
port budgets and bus plan                   written  build/docs, then ``make docs-update``
hand-off views (``make handoff``)           PASS     16 files, each read back (after 86e1371)
=========================================== ======== ==========================================

``make signoff`` did not yet run the floorplan check of the placed
levels. It was run on the release build afterwards, with the top's unit
regions of finding F5: ``rudp_channel`` 2,738 passed and ``rudp_sender``
7,529 passed, 0 failed at either level. ``make checks`` runs it from
the next commit on.

N/A in both sign-offs: frozen, rebuilt, faults and record, and at the
partition also levels. The top's sign-off took 9 minutes less than in
release-2. Its DRC check took 809 s against 1,353 s.

Against release 1.0
-------------------

========================================= ================== ==================
Figure                                    release-2          release-4
========================================= ================== ==================
top die um                                4473.12 x 1493.10  4192.80 x 1409.94
top die area um2                          6,678,815          5,911,596
partition um                              1088.16 x 1009.26  1018.08 x 1077.30
partition area um2                        1,098,236          1,096,778
strip, partitions to die edge um          453.6              302.4
partition cells over core less macros     54.5%              55.8%
top cells over core less blocks           10.0%              17.5%
partition setup / hold ns                 +0.251 / +0.055    +0.113 / +0.064
top setup / hold ns                       +1.289 / +0.106    +0.634 / +0.067
flat setup / hold ns                      +0.417 / +0.095    +0.635 / +0.067
worst bus setup ns (flat)                 +2.937             +2.565
longest bus segment mm                    2.24               1.94
IR drop partition / top                   0.034% / 0.571%    0.046% / 0.809%
placed cells partition / top              12,140 / 10,411    12,690 / 11,226
top power mW (sign-off's workload)        67.48              71.09
ack latency, cycles                       6                  6
========================================= ================== ==================

The partition's worst setup path is still ``mac_ready`` into the clock
gate of its output buffer, now at +0.113 ns. Its slack follows where the
gate's clock arrives against the mean register arrival. The top's IR drop
rose from 0.571% to 0.809% with 5% more power in the same workload; the
cause was not analysed, and the figure stays inside the top's 1.5%.
