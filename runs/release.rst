Release run
===========

Run release-2 is the release of Banchory-RUDP 1.0. Commit 3f82667 was
cloned into a fresh folder, its ``build/`` linked to an empty folder
under /var/cache, and one command rebuilt and judged everything::

  make signoff SIGNOFF_FLAGS=--record RUN_NAME=release-2

These are the steps that the README gives, and the run needed nothing
that the README does not name. It took 31 min 4 s of wall time (19:17:19 to 19:48:23 UTC), with a peak
of 5.0 GB in one process, and exited 0. ``make handoff`` then built and
read back every hand-off view in 30 s, and ``make pictures`` drew both
levels (runs/rudp_channel.png, runs/rudp_sender.png).

The hand-off's manifest names commit 3f82667 "with local changes": by
then the run itself had rewritten the generated documents
(doc/budgets.rst, doc/bus_plan.rst) and runs/signoff.csv in the clone,
and those files are committed from it. The hand-off read every view back
(GDS of both levels in KLayout, both LEF files and all six Liberty models
in the router and timer, the flat netlist with 60,248 nets and none with
a load unannotated, its scan shift through all five chains, and both
standalone SDC files against the project's).

``--record`` makes each sign-off write its figures to runs/signoff.csv
instead of comparing them with the last ones, because the top's layout
changed on purpose since the figures were last written (the bus stations,
runs/bus_stations.rst). Its check ``record`` is therefore N/A in both
runs. The layouts that this run built are byte for byte the ones that the
working build gave from the same commit (run station-1): both levels'
``final.def`` and ``final.v`` have the same sha256.

Verdicts
--------

=========================================== ======== ==========================================
Step                                        Verdict  Main figures
=========================================== ======== ==========================================
both levels to GDS, repair stage included   done     65 s, both levels and their views
sign-off of ``rudp_channel``                PASS     29 passed, 6 min 24 s
sign-off of ``rudp_sender``                 PASS     30 passed, 22 min 35 s
power feed points (``check-power-sources``) pass     the committed feed points match the DEF
scan shift, partition                       PASS     4 chains, 595/595/595/592 flops
scan shift, top with the partitions         PASS     5 chains, 2782/2782/2782/2767/147 flops
four-state check after reset                PASS     311 samples, 0 unknown
flat timing, func and shift, slow and fast  PASS     setup +0.417 ns, hold +0.095 ns
TopMetal2 spacing                           PASS     3,870 shapes, none wider than 5 um
clock slew                                  PASS     no SDC sets a clock-path slew limit
own checks' bad cases                       PASS     every case fails as it should
interface assertions and ack latency        PASS     9 runs, 6 cycles at every channel
port budgets and bus plan                   written  doc/budgets.rst, doc/bus_plan.rst
hand-off views (``make handoff``)           PASS     16 files, each read back
=========================================== ======== ==========================================

The times come from the build folder's stamps and reports. The project's
own checks after the two sign-offs took the last minute. N/A in both
sign-offs: frozen, rebuilt, faults and record, and at the partition also
levels (it holds no hardened block).

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

::

  PASS  slack        36 of 36 items passed, 31 s
  PASS  coverage     3 of 3 items passed, 48 s
  PASS  ir           2 of 2 items passed, 122 s
  PASS  lvs          10 of 10 items passed, 131 s
  PASS  mutants      2 of 2 items passed, 158 s
  PASS  drc          3 of 3 items passed, 383 s
          note: density was not checked
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rudp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack +0.251 ns at the slow corner and hold +0.055 ns at the fast
corner, in both modes. Coverage 100% of lines and 99.4% of branches,
mutants 28 of 30 caught (two more were proved equivalent by the run and
left out of the count). The two survivors, 5 and 9, cannot be told apart
at the ports of the block, as runs/signoff_rudp_channel.rst argues step
by step; the run did not prove them. Static IR drop 0.034% against 1.5%, die
area 1,098,236 um2 against the goal of 1,098,300 um2.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

::

  PASS  slack        42 of 42 items passed, 94 s
  PASS  ir           2 of 2 items passed, 249 s
          note: static, with ideal supplies: VDD at the 50 points of power.sources; VSS at the 50 points of power.sources
  PASS  mutants      2 of 2 items passed, 301 s
          note: all: set aside by rule, without proof, and redrawn: 17. [...]
  PASS  lvs          11 of 11 items passed, 446 s
          note: black boxes, not checked inside: rudp_channel (passed in [...]/signoff/rudp_channel/report.json)
  PASS  drc          3 of 3 items passed, 1353 s
          note: density was not checked
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack +1.289 ns and hold +0.106 ns. Coverage 99.7% of lines and
99.1% of branches, mutants 30 of 30 caught, one more proved equivalent
(11) and one set aside (17, caught by the scan shift check on the
netlist, runs/signoff_rudp_sender.rst). Static IR drop 0.571% on VDD
against 1.5%, die area 6,678,815 um2 against the goal of 6,679,000 um2.
The partition that the top's LVS and DRC take as a black box is the one
that passed in this same run.

Flat timing and buses
~~~~~~~~~~~~~~~~~~~~~

::

  flat timing func slow: PASS, setup 0.417 ns, hold 0.314 ns
  flat timing func fast: PASS, setup 1.810 ns, hold 0.095 ns
  flat timing shift slow: PASS, setup 1.871 ns, hold 0.314 ns
  flat timing shift fast: PASS, setup 1.945 ns, hold 0.095 ns

The worst flat setup path lies inside a partition. Every planned bus has
positive flat slack, the least being the acknowledgment dispatch at
+2.937 ns setup and +0.160 ns hold (doc/bus_plan.rst, generated by this
run), and no register-to-register segment is longer than 2.24 mm.

Project checks
~~~~~~~~~~~~~~

::

  chain 3: scan_in[3] to scan_out[3], 2767 flops (stitch 2767), clock clk, through u_channel0 u_channel1 u_channel2 u_channel3
  chain 4: scan_in[4] to scan_out[4], 147 flops (stitch 147), clock ring_clk, through no block
  chain 3: 272 pattern bits out of scan_out[3] intact after 2767 shifts, as the stitch reported
  xcheck: 311 samples, 0 unknown, MAC 0 took 17 words
  build/rudp_sender/final.def: 3870 TopMetal2 shapes, 0 of them wider than 5 um; 0 pairs with a wide side [...]
  clock-slew rudp_sender: PASS, no SDC sets set_max_transition -clock_path [...]
  ack_latency channel 0: min 6 max 6
  ack_latency channel 3: min 6 max 6
  assertions: 9 passed, 0 failed
  budgets: doc/budgets.rst written from run release-2
  bus_plan: doc/bus_plan.rst written from run release-2

The feed points of the top's straps are checked by a make prerequisite
of the top's sign-off, which stops the run if signoff/rudp_sender.sources.toml
differs from what the final DEF gives. It printed nothing, as it does when
they agree.

Against release-1
-----------------

Run release-1 was the same command on commit 32c457e, the first commit
with the post-route repair stage (31 min 3 s, SIGNOFF PASS at both levels,
every check passing). Its bus plan showed three segments longer than the
plan's 2.5 mm, which led to the station boxes of release-2.

=============================== ================== ==================
Figure                          release-1          release-2
=============================== ================== ==================
top, setup and hold             +0.860, +0.102 ns  +1.289, +0.106 ns
flat, setup and hold            +0.417, +0.095 ns  +0.417, +0.095 ns
fragment bus, flat setup        +0.879 ns          +3.064 ns
ack dispatch, flat setup        +1.019 ns          +2.937 ns
longest bus segment             3.27 mm            2.24 mm
top cell area                   189,414 um2        184,450 um2
top IR drop, VDD                0.484%             0.571%
top power, workload             66.96 mW           67.48 mW
=============================== ================== ==================

The partition is the same in both runs.

What was not checked
--------------------

* The kit's density rules, at both levels. Metal fill is added when the
  chip is assembled, not in this block, so the block is handed over
  without fill. The top's strip is mostly empty (cells fill 10.0% of
  its core outside the partitions and SRAMs), so the chip's fill will be heavy there.
* Test mode at the ports: no bench run raises ``test_mode`` (survivor 17).
* The clock slew check had no limit to measure against, because neither
  level's SDC sets ``set_max_transition -clock_path``.
* The sign-off's functional comparison of the partition rests, for 14 of
  its 8,452 compare points (bits of the header builder's UDP sum), on
  20,000 random cycles rather than a proof.
* Flat timing runs at the slow and fast corners only, not at the typical
  one.
* Every figure of the SRAMs rests on the kit's own Liberty, LEF and
  models of the macro.
