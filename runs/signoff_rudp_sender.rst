Sign-off of the top
===================

Six whole runs of ``signoff run signoff/rudp_sender.toml --record`` were
started on the routed top, the last of them signed off. The first two were stopped
once a check had failed, and the layout was mended before the next.

=============== ================================================ ===========================================================
Run             What failed                                      Fix
=============== ================================================ ===========================================================
signoff-top-1   equiv: the 4 scan inputs of ``u_channel0`` were  The partitions' chains now come first on each top chain,
                driven by the top's last chain flops in the      so ``u_channel0``'s scan inputs stay on the ``scan_in``
                layout and by the ``scan_in`` ports in the       ports as in the RTL; the top's own flops follow them
                synthesized netlist                              (commit e68f7d0). ``[[inserted]]`` takes only ports.
signoff-top-2   structure: ``scan_out[0]`` to ``[3]`` read as    The stitch renames the partitions' chain tail net, so no
                driven twice: the partitions' chain tail net     net keeps a port's name without the port (commit 9df1db9)
                kept the port's name after the port was moved
                to the top's last chain flop
=============== ================================================ ===========================================================

Run signoff-top-3 (commit 9df1db9's layout) passed every check that
finished. Its verdict lines when this record was written::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    6 of 6 items passed, 12 s
  PASS  crossings    7 of 7 items passed, 36 s
  PASS  equiv        6 of 6 items passed, 82 s
  PASS  bench        15 of 15 items passed, 86 s
  PASS  rtl          6 of 6 items passed, 88 s
  PASS  coverage     3 of 3 items passed, 106 s
  PASS  antenna      1 of 1 items passed, 112 s
  PASS  parasitics   3 of 3 items passed, 126 s
  PASS  placement    3 of 3 items passed, 126 s
  PASS  slack        42 of 42 items passed, 127 s
  PASS  electrical   19 of 19 items passed, 127 s
  PASS  corners      12 of 12 items passed, 130 s
  PASS  gatesim      22 of 22 items passed, 138 s
  PASS  grid         7 of 7 items passed, 144 s
  PASS  power        4 of 4 items passed, 148 s
  PASS  constrained  19 of 19 items passed, 149 s
  PASS  clocks       16 of 16 items passed, 150 s
  PASS  exceptions   3 of 3 items passed, 150 s
  PASS  sdc          21 of 21 items passed, 151 s
  PASS  macros       11 of 11 items passed, 202 s
  PASS  routing      6 of 6 items passed, 320 s
  PASS  ir           2 of 2 items passed, 320 s
  PASS  mutants      2 of 2 items passed, 380 s
  PASS  lvs          11 of 11 items passed, 568 s

Two of the kit's extra-rule DRC decks, one with the NWell rules and one
with the latch-up rules, were still running after 115 minutes, single
threaded on the 4473 x 1493 um die. The same two decks had not finished
after 70 minutes in an earlier run on the first routed top. Every other
DRC deck (the main rules, the front, back and well decks and four extra
decks) reported 0 markers. The two open decks, and the run's record row
that depends on the whole run finishing, are listed in signoff/pending.

Main figures of the finished checks: worst setup slack +1.139 ns and
hold slack +0.068 ns over every mode and corner, with the partitions
timed by their views (from ``--only structure,equiv,slack`` on the same
layout just before the run), LVS clean, static IR drop 0.42% on VDD and
0.41% on VSS against 1.5%, with the grid fed at the 50 ends of its
TopMetal2 straps (scripts/power_sources.py), coverage
99.7% of lines and 99.1% of branches, mutants passing with survivors 11
and 17 (an enable that only reloads the same word, and a clock gate's
test enable that shows only with ``test_mode`` high).

Run signoff-top-4
-----------------

Run signoff-top-4 (``-j 12 --record``, commit adba134, the same layout as
signoff-top-3, byte for byte) was started at the beginning of the next
session to give the two decks the time they need. Every check up to LVS
passed again with the same figures (IR drop 0.42% and 0.41%, LVS clean
in 660 s). The DRC decks then ran as follows:

======================= ================= ================================
Deck                    Partition alone   Top (signoff-top-4)
                        (signoff-ch-2)
======================= ================= ================================
extra0 (NWell rules)    412 s, 0 markers  12,609 s, 0 markers
extra1                  127 s, 0 markers  815 s, 0 markers
extra2                  167 s, 0 markers  475 s, 0 markers
extra3                  169 s, 0 markers  387 s, 0 markers
extra4 (latch-up rules) 279 s, 0 markers  not finished after 5 h 25 min
extra5                  109 s, 0 markers  175 s, 0 markers
======================= ================= ================================

The NWell deck has now passed on the top. The latch-up deck was still
running when the session had to land, so ``rudp_sender:drc`` stays open
for it alone, and ``rudp_sender:record`` with it.

Both slow decks run the kit's rules flat on one thread. Stack samples
showed the NWell deck inside a width or space check and the latch-up deck
inside an interaction between two regions. Their time grew far faster
than the area: the top is 6.1 times the partition's area and took 31
times as long in the NWell deck, while the other decks took 1.6 to 6.4
times as long. The next run should start at the beginning of a session
and be given about six hours.

Run signoff-top-5
-----------------

Run signoff-top-5 (commit ad10203, the same layout again) passed every
check up to LVS, and the NWell deck finished with 0 markers after
11,187 s. The latch-up deck was stopped after 5 h 0 min, once run rowcut-1
had shown the cause of the slow decks: the top's rows, each one NWell and
one tie strip over most of the die's length (runs/row_cuts.rst).

Run signoff-top-6
-----------------

Run signoff-top-6 (commit 7bb4305, rows cut every 250 um) gave SIGNOFF
PASS in 30 min, 1,474 s of it in the DRC decks::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    6 of 6 items passed, 10 s
  PASS  equiv        6 of 6 items passed, 18 s
  PASS  bench        15 of 15 items passed, 30 s
  PASS  crossings    7 of 7 items passed, 34 s
  PASS  placement    3 of 3 items passed, 82 s
  PASS  rtl          6 of 6 items passed, 86 s
  PASS  parasitics   3 of 3 items passed, 87 s
  PASS  electrical   19 of 19 items passed, 89 s
  PASS  antenna      1 of 1 items passed, 89 s
  PASS  slack        42 of 42 items passed, 90 s
  PASS  corners      12 of 12 items passed, 95 s
  PASS  grid         7 of 7 items passed, 100 s
  PASS  gatesim      22 of 22 items passed, 100 s
  PASS  coverage     3 of 3 items passed, 106 s
  PASS  clocks       16 of 16 items passed, 107 s
  PASS  constrained  19 of 19 items passed, 107 s
  PASS  exceptions   3 of 3 items passed, 108 s
  PASS  sdc          21 of 21 items passed, 108 s
  PASS  macros       11 of 11 items passed, 122 s
  PASS  power        4 of 4 items passed, 123 s
  PASS  ir           2 of 2 items passed, 249 s
  PASS  mutants      2 of 2 items passed, 286 s
  PASS  routing      6 of 6 items passed, 351 s
  PASS  lvs          11 of 11 items passed, 499 s
  PASS  drc          3 of 3 items passed, 1474 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rudp_sender: 30 passed; not applicable: frozen, rebuilt, faults, record

Its main figures: worst setup slack +0.925 ns and hold slack +0.083 ns
over both modes and all three corners, with the partitions timed by their
views, static IR drop 0.45% on the worst rail against 1.5%, LVS clean
with the partitions as black boxes (they pass in signoff-ch-2), and every
DRC deck at 0 markers. The DRC check notes that the kit's density rules
were not checked, as in the partition's run. The mutant survivors are
still 11 and 17, set aside by rule. The run wrote the top's figures to
runs/signoff.csv.

======================= =========================== ===============
Deck                    signoff-top-4 (uncut rows)  signoff-top-6
======================= =========================== ===============
extra0 (NWell rules)    12,609 s                    1,023 s
extra1                  815 s                       620 s
extra2                  475 s                       225 s
extra3                  387 s                       258 s
extra4 (latch-up rules) not finished after 5 h 25 m 1,124 s
extra5                  175 s                       143 s
======================= =========================== ===============

Runs after the repair stage
---------------------------

Run signoff-top-7 (commit f828b4e, the first layout with the post-route
repair stage, runs/eco_stage.rst) passed every check but ``record``::

  FAIL  record       21 of 22 items passed, 0 s
          fail cell_area_um2: 1.8941e+05, recorded as 1.8284e+05 (within 3.66e+03)
  SIGNOFF FAIL rudp_sender (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The stage's 318 buffers had grown the cell area by 3.6%, past the 2%
that the check allows against runs/signoff.csv. The change was on
purpose, so the release runs write their figures with ``--record``.
Setup was +0.860 ns and hold +0.102 ns. Runs release-1 and release-2
then gave SIGNOFF PASS (runs/release.rst), release-2 with setup
+1.289 ns and hold +0.106 ns on the layout with the bus stations held
midway.

Mutant survivors
----------------

Runs signoff-top-3 and signoff-top-6 set aside the same two mutants by
the sign-off's own rules, without a proof, and drew others in their
place. Run signoff-top-6 then caught 30 of 30 and 20 of 20. No bench run
catches either of them.

A later run of only the bench and the mutants (mutants-top-1,
``--only bench,mutants -j 3`` on commit 9e68840, the same RTL and bench)
drew the same mutants. Its proof of survivor 11 finished this time::

  11,all,equivalent,,"rtl/rudp_ack_receiver.sv:178: u_ack_receiver.word_taken stuck at 1 in ...
  17,all,set aside,,rtl/rudp_clock_gate.sv:9: u_channel0.u_buffer.g_bank[0].u_capture_gate.test_enable stuck at 0 at pin SCE of u_ack_receiver.u_bitmap_gate.u_cell
  PASS  mutants      2 of 2 items passed, 154 s

The run took 154 s on three threads, and its bench check 36 s. Survivor
11 is thus proved by the sign-off as well as argued below. We give the
reasoning for each survivor here, with the edges of the acknowledgment
receiver counted as in the design plan (Acknowledgment latency): edge 0
takes a word at the pins, edge 1 adds it to the running sums and fields,
edge 2 compares the checksums and edge 3 loads the dispatch register.

Survivor 11
~~~~~~~~~~~

The mutant holds ``word_taken`` at 1 in the enable of the bitmap
register's clock gate (``rtl/rudp_ack_receiver.sv``, line 178), so
``bitmap`` loads at every edge while ``word_index`` is 9, and not only
when the tenth word is taken. It is equivalent at the ports in every
mode:

1. ``bitmap`` reaches the rest of the design only through the dispatch
   register (``dispatch_bitmap``, after the rotation to slot positions).
   That register is behind the gate ``u_dispatch_gate``, whose enable is
   ``good``, so it loads only at edge 3 of a good acknowledgment.
2. ``good`` needs ``count_ok``, which edge 1 sets only when the last word
   was taken with ``word_index`` at 9. Both designs load ``bitmap`` from
   that word at that edge, because ``word_taken`` is high there.
3. The same edge returns ``word_index`` to 0, since the word carries
   ``ack_last``. It is still 0 in the cycle before edge 2, so neither
   design loads ``bitmap`` at edge 2, and edge 3 takes the value that
   edge 1 loaded.
4. The mutant's extra loads fall only in cycles in which ``word_index``
   is 9 and no word is taken, that is while the tenth word of an
   acknowledgment is awaited. Step 2 overwrites each of them before any
   dispatch, and an acknowledgment that is not dispatched never reads
   them.
5. With ``test_mode`` high the gate's test enable keeps it open in both
   designs, and the enable is not used at all.

``dispatch_bitmap`` therefore holds the same value in every cycle, and
so does everything behind it.

Survivor 17
~~~~~~~~~~~

The mutant ties the test enable (pin ``SCE``) of the same gate's cell,
``u_ack_receiver.u_bitmap_gate.u_cell``, to 0 instead of ``test_mode``.
The sign-off's description names the net by another instance of
``rudp_clock_gate`` (``u_channel0.u_buffer.g_bank[0].u_capture_gate``),
but the change is at the bitmap gate's pin, as the description ends.

1. With ``test_mode`` low the pin is 0 in both designs. Every bench run
   and every functional use of the block hold ``test_mode`` low, so no
   functional run can catch the mutant.
2. With ``test_mode`` high and ``scan_en`` low (capture) the original
   gate is open and ``bitmap`` loads ``ack_data[31:16]``, one edge late,
   at every edge. The mutant loads it only when a tenth word is taken.
   The two differ after any edge at which the pins carry another word,
   so the mutant is not equivalent. The difference is confined to test
   mode.
3. A bench run would have to raise ``test_mode`` and check an outcome at
   the ports. The interface specification (Clocks, resets and modes)
   says only that ``test_mode`` holds the asynchronous resets off and
   opens the clock gates, and gives no outcome for a sequence in test
   mode. The block does not run its function then, because every
   register behind a gate loads at every edge. A probe on the RTL of
   commit 9e68840 (testmode-probe-1, in a scratch copy of the bench with
   ``test_mode`` driven, not kept) raised
   ``test_mode`` for 10 cycles on an idle block that was configured and
   enabled, and read registers through the ring before and after:

   ================== ========== =========
   Register           Before     After
   ================== ========== =========
   ACK_GOOD           0x00000000 0x0000000A
   channel 0 SENT     0x00000000 0x0000000A
   channel 0 SESSION  0x00000010 0x000000BC
   channel 0 DST_IP   0xC0A80264 0xAABCAABC
   ================== ========== =========

   Every counter counted each cycle, and the configuration registers
   took whatever the register bus carried. The outcome of any sequence
   in test mode thus follows from which registers are gated and what
   their inputs hold, which is the RTL's structure and not the
   interface. A rule that stated it would describe the implementation,
   and a user of the test mode expects only what scan gives: chains that
   shift, and a capture whose result the test patterns take from the
   netlist. We added no rule to the specification and no bench run.
4. The fault shows in the netlist, where the chains are. In shift
   (``scan_en`` and ``test_mode`` at 1) the 16 bitmap flops, which are
   on chain 3, would be clocked only when their functional enable
   happened to be high, so the chain would stop shifting. We tied
   ``SCE`` of ``\u_ack_receiver.u_bitmap_gate.u_cell`` to ``1'b0`` in a
   scratch copy of the routed top netlist (the layout of run
   signoff-top-6) and ran the scan shift check of ``make checks`` on it
   and on the unchanged netlist, with the partitions' routed netlist
   beside each (scan-probe-1):

   ========== ===================================================== =====
   Netlist    Chain 3                                               Time
   ========== ===================================================== =====
   unchanged  272 pattern bits intact after 2767 shifts             9 s
   SCE at 0   fails, first wrong bit after shift 2767               8 s
   ========== ===================================================== =====

   The other four chains passed in both. We did not resynthesize a
   mutated RTL. The probe edits the netlist where synthesis leaves the
   gate's test enable, since synthesis keeps the instantiated gate
   cells.

So survivor 17 is caught by the scan shift check on the netlist, not by
the bench. Test mode is not verified at the RTL's ports, and the
functional comparison and the gate-level runs of the sign-off hold
``test_mode`` at 0 as well.
