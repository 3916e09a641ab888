Post-route repair stage and the intake's hold margin
====================================================

The flow repaired timing last at global route, so whatever the extracted
layout showed after detailed routing was only reported. ``flow/eco.tcl``
now runs as stage ``9_eco`` of both levels, between detailed routing and
the final stage. It extracts the routed database, times both modes at the
slow and fast corners, runs electrical, setup and hold repair, places only
the new and resized cells (every other cell is locked), removes the wires
of each net whose pins changed and routes them again. Every inserted,
resized, moved or removed cell is listed in ``reports/9_eco_changes.rpt``.
Its repair margins are zero, so on a clean layout it changes only what
the extraction shows failing, and the top's input registers below.
It also removes the buffers and inverters that timing repair before
routing left driving nothing (13 in the top, found when the hand-off
views were read back, see runs/handoff_views.rst), and reroutes the nets
that fed them.

Cause of the thin intake hold
-----------------------------

Flat timing of the routed design (run flat-3) gave its smallest hold
slack, +0.030 ns at the fast corner, at the top's intake registers
``u_intake.word_data``. Here is the same path in the top alone on run
eco-1's build before the stage (fast corner, func)::

   0.00    0.79 ^ u_fragment_station.data_out[32]$_DFF_P_/CLK   reference pin
   0.00    0.79 v in_data[13] (in)
   0.09    0.88 v input3744/X (sg13g2_buf_1)
   0.00    0.88 v u_intake.word_data[13]$_DFF_P_/D
   0.08    0.72 ^ u_intake.u_word_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.00    0.87 ^ u_intake.word_data[13]$_DFF_P_/CLK
   0.05    0.92   clock uncertainty
  -0.11    0.82   library hold time
           0.07   slack (MET)

The input's earliest change is bounded at the mean clock arrival of the
registers (the reference pin, 0.79 ns), and the data reach the register
through one input buffer. The register itself sits behind the intake's
word clock gate and its four-level subtree, so it is clocked 0.08 ns
later than the reference. Flat timing takes its reference from the mean
over every register of both levels, which the partitions' earlier
registers pull down, so the same path reads about 0.04 to 0.08 ns tighter
there than in the top alone.

Fix
---

The SRAM inputs are held to 0.1 ns of hold margin. The stage gives the
registers behind the top's functional inputs (``in_*``, ``ack_*``,
``mac*_ready``, 101 registers) 0.2 ns of extra hold uncertainty while it
repairs, so that flat timing keeps at least 0.1 ns there. The setting is
``port_hold_margin`` in flow/settings/rudp_sender.tcl. The intake's setup
budget (3.8 ns) keeps its slack, because the buffers sit only on paths
with over 2 ns to spare.

Run eco-1 (commit f828b4e, both levels rebuilt, eight threads) gave:

============================================== ================== ==================
Figure                                         Before stage       After stage
============================================== ================== ==================
cells changed, partition                       —                  4 (2 inserted, 2 resized)
cells changed, top                             —                  321 (318 inserted, 3 resized)
cells removed, top (commit a0b8c66)            —                  13 buffers without a load
top, worst hold from an input port (fast)      +0.07 ns           +0.17 ns
top, hold from ``in_data[13]`` (fast)          +0.07 ns           +0.27 ns
top, worst intake hold (fast)                  +0.07 ns           +0.24 ns
top, worst intake setup (slow)                 +2.08 ns           +2.08 ns
top, worst setup and hold (flow's extraction)  +1.261, +0.056 ns  +1.261, +0.056 ns
flat, worst hold (fast)                        +0.030 ns (flat-3) +0.098 ns
flat, worst setup (slow)                       +0.417 ns (flat-3) +0.520 ns
============================================== ================== ==================

The top's figures come from the stage's own reports
(``9_eco_ports_before.rpt``, ``9_eco_ports_after.rpt``,
``9_eco_timing.rpt``) and a timer session on the final database. The
flat figures of eco-1 are a preview: they read the flow's own SPEF of each
level in place of the sign-off run's, since no sign-off had run on this
layout yet. The worst flat hold is no longer at the intake but inside
``u_channel0`` behind ``mac_ready`` (+0.10 ns). The router reported no
violations after the stage at either level, and the final rule check and
antenna check were empty.

What was not checked here: the sign-off of the repaired layout. That is
the release run, recorded in runs/release.rst.
