Scan enable timed in scan shift
===============================

Until this run, both modes held ``scan_en`` by case analysis, at 0 in
``func`` and at 1 in ``shift``. The enable's buffer tree, which reaches
every scan flop of both levels, was therefore never timed, and neither
was its change between shift and capture. The flow built the tree only
because design repair was told to buffer ports under case analysis.

The shift constraints of both levels now leave ``scan_en`` free and keep
``test_mode`` held. At the top the tester may change ``scan_en`` up to
4.0 ns after the mean register arrival of either clock, as it does the
scan inputs, and as early as that arrival. Because the two clocks are
asynchronous in the constraints, one delay on each clock would also make
paths from the ``ring_clk`` delay into the ``clk`` flops and back, which
the crossings' bound of one core period would fail, since the tree alone
takes more than that into the partitions. The top's shift constraints
therefore bound every path from ``scan_en`` by one shift period in place
of the setup checks, and hold is still checked against each clock. The
partition gives the top half of the shift period on its own ``scan_en``
pin. The partition's timing views now keep ``scan_en``'s arcs, so the
top's sign-off and flow time it into the partitions as well.

Run scan-0 rebuilt commit 57105bd, the release layout, and ran sign-off's
timing group on both levels and ``make flat-timing``. Its figures equal
those of release-2. Run scan-1 did the same on commit 1a8174e, with
``make layout THREADS=4``, ``signoff run --only timing -j 4`` on each
level and ``make flat-timing`` on the sign-off parasitics. All eight
timing checks passed at both levels and flat timing passed in both
modes at both corners.

A first form of the bound named ``-from`` a clock ``-through`` the port,
so that only the paths across the clocks were bounded. The timer that
sign-off runs found no path for such a filter once it had timed the whole
design (``find_timing_paths -from`` a clock ``-through`` any pin ``-to`` a
clock returned nothing after ``worst_slack``), so sign-off's exceptions
check failed on it although the bound acted in the timing itself. Two
bounds from the port, one to each clock, then passed at both levels but
failed the early run on the synthesized top, where ``scan_en`` reaches no
``ring_clk`` flop yet. The single bound from the port passes both.

``scan_en`` in scan shift
-------------------------

Sign-off of each level, worst slack at the enable pins (run scan-1):

============ ========= ========== ========== ========= =========
Level        Endpoints Setup slow Setup fast Hold slow Hold fast
============ ========= ========== ========== ========= =========
rudp_channel 2,377     +13.035    +17.220    +0.321    +0.096
rudp_sender  1,756     +23.034    +30.801    +0.349    +0.120
============ ========= ========== ========== ========= =========

The top's 1,756 endpoints are its own 1,752 scan flops and the four
partitions' ``scan_en`` pins, timed by the partitions' views. For setup
the bound from the port also times the four antenna diodes beside those
pins, which adds four endpoints to the top's count.

Flat timing from the top's port, in ns (run scan-1):

=============== ====== ======= ========== ========= ========= =========
Scan flops of   Flops  Buffers Setup slow Hold fast Insertion Insertion
                                                    min, fast max, slow
=============== ====== ======= ========== ========= ========= =========
rudp_sender     1,752  337     +25.839    +0.111    0.097     7.683
u_channel0      2,377  530     +22.724    +1.552    1.600     10.675
u_channel1      2,377  530     +21.686    +1.850    1.897     11.713
u_channel2      2,377  530     +23.371    +1.228    1.299     10.028
u_channel3      2,377  530     +22.657    +1.400    1.472     10.742
all             11,260 2,457   +21.686    +0.111    0.097     11.713
=============== ====== ======= ========== ========= ========= =========

The tree has 35 levels and at most 8 loads a net. It reaches the
partitions' pins 1.186 to 2.192 ns after the port at the fast corner and
3.202 to 5.654 ns at the slow corner. The worst hold path runs from the
port through three hold buffers that the flow's repair put there to
``u_core_reset_sync.meta``:

::

   0.79 v input external delay
   0.80 v scan_en (in)
   0.84 v hold5033/X (sg13g2_buf_1)
   0.88 v hold5034/X (sg13g2_buf_1)
   0.92 v hold5035/X (sg13g2_buf_1)
   0.92 v u_core_reset_sync.meta$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)
   0.81   data required time
   0.11   slack (MET)

Before and after
----------------

The scan-0 column times the release layout with the new constraints, by
the same flat sessions, so it shows what the release tree would have
given. The rest of the column is that layout's own sign-off.

======================================= ================ ================
Figure                                  scan-0 (57105bd) scan-1 (1a8174e)
======================================= ================ ================
``scan_en`` timed                       no               both levels, flat
``scan_en`` setup, flat, slow           (+24.070)        +21.686
``scan_en`` hold, flat, fast            (+0.233)         +0.111
``scan_en`` tree, buffers in levels     1,903 in 20      2,457 in 35
``scan_en`` insertion, max, slow        (9.422 ns)       11.713 ns
Partition sign-off, setup / hold        +0.251 / +0.055  +0.155 / +0.053
Top sign-off, setup / hold              +1.289 / +0.106  +0.908 / +0.096
Flat, setup / hold                      +0.417 / +0.095  +1.020 / +0.092
Timed endpoints, partition / top        10,920 / 9,360   13,297 / 11,120
======================================= ================ ================

The release tree would have met the new constraints. In scan-1 the flow
repaired the tree as well, and the hold buffers and the repair's
rebuffering made it longer. The partition's worst functional path, from
``mac_ready`` to the output buffer's clock gate, lost 0.095 ns because
repair built its cone from four cells instead of three, and the top's
worst setup path, into ``u_channel3/mac_ready``, follows it. Flat setup
gained, because the partition's path into ``udp_transport_sum[17]``,
+0.417 ns in scan-0 and the flat design's worst then, came out at
+1.409 ns. Every figure stays positive. The record check of the next whole sign-off
will see these changes, as well as the new endpoints and exceptions.

Not run
-------

Only the timing group of sign-off ran on each level, with the early run
on both. The whole sign-off, the crossings check in ``shift`` (which now
sees the functional crossings there too, since ``scan_en`` is free), the
hand-off views and the bus plan were not redone. Capture at the
functional clock rate remains untimed, and no bench run switches
``scan_en``. The figures of the integration notes and the partition
budgets come from scan-1 and will be taken again from the release run.
