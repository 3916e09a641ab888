Power recovery in the channel partition's RTL (release 1.3)
===========================================================

Release 1.3 must take the partition's workload power from 9.00 mW to
6.9 mW or less (the partition's locked sign-off goal) and still behave
exactly as release 1.2.1. We did it in the RTL alone, by giving every
register that mostly holds its value an enable, which synthesis turns into
a clock gate. The testbench and the constraints did not change. The flow
changed in two places, the partition's floorplan (see Outline) and the
choice of SRAM clock taps in the clock tree stage (see Top).

Three layouts of the partition were built, each with
``make final-rudp_channel THREADS=4`` and measured with
``signoff run signoff/rudp_channel.toml --only power`` and ``--only slack``:

* pw-channel-1 (commit 1ccce2a): the first set of enables.
* pw-channel-2 (commit 8e6ad77): the same, with the slot fields summed a
  stage earlier in the header builder.
* pw-channel-3 (commit 32f374f): the same RTL on release 1.2's outline.
  This is the run that counts, and the full sign-off of the partition ran
  on it.

Where the power went
--------------------

We read release-5's per-instance power and its workload activity
(``power/instances.tsv`` and ``activity/activity.tcl`` of its partition
sign-off) and grouped the flip-flops by register, with the toggle rate of
each Q pin against the clock's. The ungated registers below were clocked
on every cycle, while their outputs changed on a few cycles in ten
thousand, except the fragment capture. Its bits toggled on a quarter of
the cycles, because the fragment bus carries the words of every channel,
while this channel takes a word on 24% of the cycles.

Each enable was taken from the register's own next-state logic:

``rudp_channel``
   ``frag_data_q`` and ``frag_last_q`` load only with ``frag_valid``,
   the acknowledgment words with ``ackd_valid``, and the register access
   words with ``reg_valid``. Every reader of these words also checks the
   registered valid.

``rudp_channel_regs``
   ``reg_rdata`` loads on an access, in the cycle after one (to clear the
   answer) and during reset. In every other cycle it would load 0 over 0.

``rudp_window``
   ``occupied`` loads on ``done_valid`` or a base advance, ``acked`` on an
   acknowledgment or a base advance, ``sent`` on a pick or a base
   advance, ``queued`` on a wheel tick, an acknowledgment or a pick,
   ``armed`` on a wheel tick, ``read_end`` or an acknowledgment,
   ``reading_slots`` on a pick or ``read_end``, and ``from_base`` on
   ``start_load`` or a base advance. A base advance is ``base_passed``,
   which is set exactly when some slot is passed and comes well before
   ``passed`` in the loop. An acknowledgment enable uses ``ack_valid``
   rather than the later ``apply``. The ``acked`` term in the next state
   of ``queued`` and ``armed`` needs no enable of its own, because a slot
   is never queued or armed while it is acknowledged.

``rudp_header_builder``
   The checksum pipeline loads once a datagram. The first stage
   (``seq_held``, ``address_sum``, ``udp_fields_sum`` and the new
   ``udp_slot_sum``) loads with ``fetch_first``, the first cycle in which
   the new slot's fields are read, and each later stage one cycle after the
   one before it, from a 4-bit shift register (``checksum_stage``). The
   checksums are ready six cycles after the slot is loaded, as before.

The segmenter, scheduler, retransmit buffer, datagram table and SRAM
banks are unchanged. Each SRAM port was already enabled only for an
access. In release-5's workload the write ports' ``A_MEN`` is high in
23.7% of the cycles, the same share as ``frag_valid``, and the read
ports' ``B_MEN`` in 24.8%, which matches one 64-bit read per two output
words. The SRAMs still take 0.49 mW less, because their data inputs
(``frag_data_q``) now change only with this channel's own words.

======================== ======= ================ ============ ============
Register group            Flops  Release-5 toggle Release-5    pw-channel-3
                                 rate (per clock) power (mW)   power (mW)
======================== ======= ================ ============ ============
Fragment capture              65 0.2456           0.627        0.277
Acknowledgment capture        56 0.0005           0.282        0.001
Register access capture       39 0.0000           0.201        0.000
Register answer               32 0.0000           0.165        0.000
Window slot state            112 0.0002           0.540        0.004
Checksum stages          210/228 0.0006           0.943        0.010
======================== ======= ================ ============ ============

The checksum stages gained the 18 flops of ``udp_slot_sum``. Power here is
the sum over the group's flip-flops in the sign-off's per-instance report
at the typical corner. Their gates and the buffers behind them are counted
with the clock below.

Results
-------

========================= ============ ============ ============ ============
Figure (typical corner,   Release-5    pw-channel-1 pw-channel-2 pw-channel-3
workload)
========================= ============ ============ ============ ============
``power_mw``              8.997        4.904        5.147        5.130
Registers                 4.04 (2,391) 1.51 (2,395) 1.50 (2,413) 1.50 (2,413)
Clock buffers             2.12 (472)   1.65 (867)   1.70 (549)   1.67 (584)
Clock gates               0.19 (79)    0.40 (191)   0.41 (195)   0.41 (195)
SRAMs                     1.25         0.76         0.76         0.76
Other cells               1.41         0.59         0.79         0.80
``clock_power_mw``        2.308        2.049        2.106        2.073
``switching_power_mw``    2.359        1.455        1.586        1.581
Mean register clock       1.335 ns     —            1.241 ns     1.225 ns
latency (flow, slow)
Die (um)                  1018.08 x    1018.08 x    1018.08 x    1018.08 x
                          1077.30      1084.86      1084.86      1077.30
Setup slack, flow (slow)  +0.218 ns    +0.120 ns    +0.202 ns    +0.233 ns
Hold slack, flow (fast)   +0.050 ns    +0.058 ns    +0.053 ns    +0.046 ns
Setup slack, sign-off     +0.180 ns    −0.047 ns    +0.148 ns    +0.195 ns
Hold slack, sign-off      +0.054 ns    +0.042 ns    +0.074 ns    +0.052 ns
========================= ============ ============ ============ ============

Powers are in mW with the cell count in parentheses. The split into
registers, clock buffers, gates, SRAMs and other cells comes from each
run's ``power/instances.tsv``. pw-channel-3 ends 1.77 mW under the goal of
6.9 mW. The differences between the last three layouts are mostly in the
clock tree and in other cells, and we did not look further into them.

Outline
-------

The floorplan sizes the partition's height from its cell area at 52%
utilization and takes a row off where the die would pass its area goal.
The gates and enables added 5,800 um2 of cells (220,281 against
214,507 um2), so pw-channel-1 and pw-channel-2 came out two rows higher
than release 1.2, and the first full sign-off failed its goal::

   fail die_area_um2: 1.1045e+06 (at most 1.0983e+06)

The floorplan now takes rows off until the die meets the goal, which
gives release 1.2's outline (1018.08 x 1077.30 um) at a starting
utilization of 53.3%. The placed-design check allows 1% over the target,
so the partition's target is now 0.53 (commit 603add0). The floorplan
gives the same outline from it, and the layout came out the same as
pw-channel-3, with the same slack and power. The partition's global route ends with an overflow
of 16 before its last reroute (2 in release-5), and detailed routing and
the final rule check are clean.

Timing
------

In pw-channel-1 the sign-off's slack check failed by 0.047 ns at the slow
corner::

   fail setup/func/slow_1p08V_125C: -0.046531 ns (at least 0),
   u_builder.slot[2]$_DFFE_PP_/Q to u_builder.udp_transport_sum[17]$_DFFE_PP_/D

This is the partition's longest register path, from the builder's slot
register through the datagram table's read multiplexer into a six-term
sum. Against release-5 the data path was 0.63 ns longer, and the gated
``udp_transport_sum`` took its clock 0.12 ns earlier than the ungated one
had. The launch register ``slot`` was already gated in release 1.2. We
moved the slot's own fields (event number, session, flags and payload sum)
into ``udp_slot_sum`` in the first stage, so ``udp_transport_sum`` adds
only the two halves of the sequence number to it. The stage count and the
checksums' ready time stay as they were. In pw-channel-3 the worst path
from ``slot`` ends at ``udp_slot_sum`` with +0.70 ns at sign-off.

The worst setup path in release-5, pw-channel-2 and pw-channel-3 is not a
register path. It runs from the ``mac_ready`` input to the enable of the
MAC output buffer's clock gate (+0.180, +0.148 and +0.195 ns). The worst
hold paths of pw-channel-3 run from input pins to their pin registers
(``channel_id`` +0.052 ns, ``frag_data`` +0.054 ns). In pw-channel-2 the
worst was from ``frag_valid`` to the fragment capture's gates
(+0.074 ns), because the three valids now also drive gate enables at the
pins.

``slot`` and ``udp_transport_sum`` are both gated now. Either can be left
free-running without a change of function if the clock tree cannot hold
the skew between them. That would cost about 0.1 mW for
``udp_transport_sum`` and 0.02 mW for ``slot``.

Checks
------

The function checks and the enable mutants ran on commit 8e6ad77 (later
commits change no logic), the equivalence check and the full sign-off on
pw-channel-3, all in one build folder.

================================================ ==========================================
Check                                             Result
================================================ ==========================================
``make ci-cases``                                 pass
Sign-off lock, design, bench, coverage and        pass: lines 100%, branches 99.5%, mutants
mutants, partition                                28 of 30 and 20 of 20 in control
Sign-off lock, design, bench, coverage and        pass: lines 99.7%, branches 99.2%, mutants
mutants, top                                      30 of 30 and 20 of 20 in control
``make equiv-rudp_channel THREADS=4``             equivalent (exit 0)
``make enable-mutants``                           fails: 35 of 38 caught, 3 survivors
``make enable-mutants-selftest``                  every bad case fails as it should
Full sign-off of the partition, pw-channel-3      28 checks pass, ``sdc`` and ``record`` fail
(``signoff run signoff/rudp_channel.toml``)
``.ci/run``                                       8 of 9 steps pass, ``ci-early`` fails on
                                                  ``sdc`` as below
================================================ ==========================================

In the full sign-off both goals hold (``power_mw`` 5.130 of at most 6.9,
``die_area_um2`` 1,096,778 of at most 1,098,300), and the RTL comparison
leaves 1 of 8,518 points to random simulation (``u_regs.reg_rdata[1]``)
where release-5 left 14. Two checks fail for reasons outside this change:

* ``sdc``: neither mode sets ``set_max_transition``, which release 1.3's
  limits now ask for (at most 1 ns). This is the constraint gap of
  release 1.3 and is not touched here.
* ``record``: ``runs/signoff.csv`` still holds release-5's figures, so
  ``power_mw`` (5.130 against 8.9965), cell area, synthesized cells, timed
  endpoints and wire length are out of their 2% band. The file was not
  written again here.

The partition's two surviving sign-off mutants are those of release-5: the
missing reset of ``frag_valid_q`` and an inverted clock at one of the
datagram table's gates. At the top, sign-off set aside a mutant that holds
the wheel tick term of the ``armed`` enable at 1, which only restores the
load on every cycle.

The enable mutants that survive are listed here as misses. The design and
the testbench were left as they are.

* Mutant 6, the answer's enable without ``reg_rvalid``: ``reg_rdata``
  keeps its answer after ``reg_rvalid`` falls instead of returning to 0.
  Mutant 7, the same enable without the reset term: ``reg_rdata`` holds
  its start value until the first read. The top's ring node loads a
  channel's answer only while its valid is set, so no bench of the top
  can see ``reg_rdata`` outside ``reg_rvalid``. Both change the
  partition's own pins against release 1.2.1, so the terms stay.
* Mutant 25, the ``armed`` enable without the wheel tick: a slot that
  fires stays armed until its resend ends, and fires again if the wheel
  comes round to its bucket first. That needs the resend to wait a whole
  turn of the wheel (32 ticks), for example behind a long stall of
  ``mac_ready`` or a disabled channel, and no bench run does that.
  This is a real fault that the bench cannot see.

Top
---

Both levels were built with ``make layout THREADS=4`` twice. The first
top (pw-channel-top-1, on pw-channel-2's partition views) failed
sign-off's ``rtl``, ``equiv`` and ``gatesim`` checks, and so its power
could not be measured::

   fail macros: 2 of 1320 macro inputs differ from the RTL:
   u_intake.u_bank.u_sram_low/A_CLK, u_intake.u_bank.u_sram_low/B_CLK

The clock tree stage feeds each SRAM from a buffer of the tree whose
arrival comes nearest its target, and it took the buffers of every clock.
With the placement that the new views gave, ``u_sram_low`` of the intake
was fed from ``clknet_leaf_10_ring_clk``. The same top laid out in a
scratch copy against release-5's partition views took a ``clk`` tap and
passed, so the fault was in the flow and only showed with this placement.
The stage now traces each tap back to its clock port and takes only taps
of the port that the SRAM was on (commit a671ece). The partition, which
has one clock, came out the same as pw-channel-3.

The second top (pw-channel-top-2, commit a671ece, on pw-channel-3's
views) gave these results:

======================================== ===================== =====================
Figure                                   Release-5             pw-channel-top-2
======================================== ===================== =====================
``power_mw``, top with its partitions    70.249                54.484
Partition power counted for each copy    8.996                 5.130
Sign-off setup slack (slow)              +0.512 ns             +0.834 ns
Sign-off hold slack (fast)               +0.095 ns             +0.043 ns
``rtl``, ``equiv``, ``gatesim``          pass                  pass
======================================== ===================== =====================

The top's own units are those of release 1.2.1 here. The project's flat
timing (``make flat-timing``) ran with the partition's sign-off parasitics
and the top's estimated ones, since no full sign-off of the top ran, and
it fails. Its worst hold path is the top's own input
``u_intake.in_ready_q`` (−0.281 ns at the fast corner). Two paths from
``u_channel0`` into the top's stations miss hold as well, the credit
return (−0.090 ns) and the register answer (−0.089 ns), while the
partitions' registers take their clock at 1.150 to 1.317 ns against the
top's 1.489 ns mean. The estimated parasitics also miss two tie drivers of
``u_channel3``. None of this was looked into further.

What was not checked
--------------------

* A full sign-off of the top, and its flat timing on extracted
  parasitics (see Top).
* The three valids now drive clock gate enables inside the partition, so
  the port budgets of ``frag_valid``, ``ackd_valid`` and ``reg_valid``
  were not measured again.
* ``make enable-mutants`` is not part of CI because it runs the bench once
  for each mutant (about 30 min with one mutant at a time). Its bad cases
  run in CI with the other self-tests.
