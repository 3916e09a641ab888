Sign-off of the partition
=========================

``signoff run signoff/rudp_channel.toml -j 8 --record`` on the routed
partition built from the scripts of commit 7b7161a (run signoff-ch-2,
10 minutes, on commit 1c94f7c) gave SIGNOFF
PASS, and its figures are in ``runs/signoff.csv``. The run before it
(signoff-ch-1, on the first routed partition) failed three checks,
each mended before this run:

======================= ============================================= ===================================================
Check                   What failed                                   Fix
======================= ============================================= ===================================================
equiv, rtl              197 registers' next states differed, all      The scan stage ties the test enable of the clock
                        behind clock gates that synthesis inferred    gates that synthesis inferred to ``test_mode``; the
                                                                      functional comparison now holds ``test_mode`` at 0,
                                                                      as functional mode does
rtl                     ``rst_n`` declared synchronous, but it resets The partition's reset is declared asynchronous
                        registers only asynchronously                 (it is, at its pin flip-flop)
electrical              one clock buffer drove 9 pins (limit 8)       The clock tree was rebuilt with the tree
                                                                      settings of the layout hook (commit f273327);
                                                                      no pin drives more than 8 since
======================= ============================================= ===================================================

The verdict lines of signoff-ch-2::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  structure    6 of 6 items passed, 8 s
  PASS  placement    3 of 3 items passed, 28 s
  PASS  crossings    2 of 2 items passed, 34 s
  PASS  equiv        6 of 6 items passed, 36 s
  PASS  grid         7 of 7 items passed, 41 s
  PASS  macros       7 of 7 items passed, 99 s
  PASS  parasitics   3 of 3 items passed, 116 s
  PASS  corners      12 of 12 items passed, 118 s
  PASS  electrical   19 of 19 items passed, 121 s
  PASS  slack        36 of 36 items passed, 121 s
  PASS  antenna      1 of 1 items passed, 124 s
  PASS  clocks       10 of 10 items passed, 144 s
  PASS  constrained  19 of 19 items passed, 144 s
  PASS  exceptions   3 of 3 items passed, 144 s
  PASS  sdc          20 of 20 items passed, 144 s
  PASS  routing      6 of 6 items passed, 148 s
  PASS  coverage     3 of 3 items passed, 193 s
  PASS  bench        14 of 14 items passed, 195 s
  PASS  lvs          10 of 10 items passed, 195 s
  PASS  rtl          7 of 7 items passed, 207 s
  PASS  power        3 of 3 items passed, 232 s
  PASS  gatesim      22 of 22 items passed, 256 s
  PASS  ir           2 of 2 items passed, 269 s
  PASS  mutants      2 of 2 items passed, 400 s
  PASS  drc          3 of 3 items passed, 612 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rudp_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Main figures: setup slack +0.252 ns and hold slack +0.055 ns over every
mode and corner, 8,785 synthesized cells, 245,710 um2 of cells on a die
of 1,098,200 um2, power 8.60 mW on the workload, 893,490 um of signal
wire. Mutant survivors 5 (``frag_valid_q`` without reset) and 9 (a slot
table clock gate with its clock inverted) are beyond the ports' reach,
as the next section explains.

Runs after the repair stage
---------------------------

The post-route repair stage (runs/eco_stage.rst) changed four cells of
the partition. Run signoff-ch-3 (commit f828b4e, ``-j 6``, 7 min) gave
SIGNOFF PASS, and its ``record`` check found all 21 main figures within
2% of signoff-ch-2's::

  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rudp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup was +0.251 ns and hold +0.055 ns. The release runs release-1 and
release-2 gave the same figures and SIGNOFF PASS (runs/release.rst).

Mutant survivors
----------------

The partition's bench is the top's testbench, which reaches the
channel through the top, so "at the ports" means at the top's ports
here. Survivors 5 and 9 of run signoff-ch-2 change nothing there in
functional mode. The sign-off could not prove it, because its proof
takes the partition's own pins as free inputs, and both arguments below
rest on how the top drives them. A later run of only the
bench and the mutants (mutants-ch-1, ``--only bench,mutants -j 3`` on
commit 9e68840, the same RTL and bench, 156 s) left the same two::

  PASS  mutants      2 of 2 items passed, 156 s
          note: survivor 5 (all): rtl/rudp_channel.sv:73: frag_valid_q is never reset
          note: survivor 9 (all): rtl/rudp_clock_gate.sv:9: u_buffer.g_bank[0].u_bank.clk inverted at pin CLK of u_table.g_slot[15].u_gate.u_cell

Survivor 5
~~~~~~~~~~

The mutant takes the reset off ``frag_valid_q``, the fragment bus's
valid flag at the channel's pin (``rtl/rudp_channel.sv``, line 73). It
then loads ``frag_valid`` at every edge, in reset as well.

1. Out of reset both designs load ``frag_valid`` at every edge, so they
   can differ only while the channel's ``reset_n`` is low. With
   ``test_mode`` high ``reset_n`` is held high, and the two are the
   same.
2. The segmenter is the only reader of ``frag_valid_q``. While
   ``reset_n`` is low, ``in_fragment`` is held at 0, so
   ``payload_word``, the buffer's write enable, ``datagram_end`` and
   ``done_valid`` stay 0 in both designs. What differs is
   ``fragment_start`` (``frag_valid_q && !in_fragment``), which the
   mutant can raise at an edge inside the reset if a word was on the
   bus as the reset fell, or from an unknown start.
3. Such an edge loads ``event_number``, ``datagram_index`` and
   ``word_count``, which have no reset, and asks the FRAGMENTS counter
   to count, which its asynchronous reset holds at 0. The three
   registers are read only while ``in_fragment`` is 1 or at the end of
   a datagram, and ``in_fragment`` is set only at an edge with
   ``fragment_start``, which loads all three afresh. The extra load is
   never read.
4. In the top, the fragment bus station and the distributor are reset
   by ``core_rst_n``, which falls together with the channels' reset, so
   the channel's ``frag_valid`` is 0 from the start of the reset. On
   release, ``core_running`` in the top and the channel's pin flop
   ``reset_held_n`` rise at the same edge, as the design plan states
   (Clocks, resets and modes). The station's valid bits are still held at that edge, so the
   mutant loads 0 there, which is the value that the original holds.
   From the next edge on, both load ``frag_valid`` without a reset.

A partition driven on its own could tell the mutant apart, with
``frag_valid`` high at the edge that ends its reset: the mutant would
then start a fragment that the original does not see. The top never
drives the bus so.

Survivor 9
~~~~~~~~~~

The mutant inverts the clock pin of the gate cell of datagram table slot
15 (``u_table.g_slot[15].u_gate.u_cell``, ``rtl/rudp_clock_gate.sv``,
line 9). The description names the clock net by another instance
(``u_buffer.g_bank[0].u_bank.clk``).

1. The cell (``sg13g2_slgcp_1``) latches its enable while its clock is
   low and passes the clock while the latch holds 1. With the clock
   inverted, the latch is open while ``clk`` is high, and the gated
   clock rises at the falling edge of ``clk``. The enable
   (``done_valid`` and ``done_slot``) comes from flip-flops, so the
   slot's entry loads in exactly the cycles in which the original loads
   it, at the falling edge halfway through the cycle instead of at the
   rising edge at its end.
2. The loaded word comes from the segmenter's flip-flops (``done_*``,
   ``event_number`` and the payload sum), which change only at rising
   edges, so both designs load the same value. The entries differ only
   for the half cycle before that rising edge, and only a flip-flop
   that samples slot 15 at that rising edge could see it.
3. The table's only reader is the header builder, through the slot
   register ``slot``. Its checksum pipeline samples the entry at every
   edge, and header words 4, 9, 11 and 12 and ``on_last_word`` read it
   while a datagram of that slot is sent.
4. No datagram of slot 15 is being sent at that rising edge. A slot is
   written only after the base has passed it, and the base waits for
   the last read (interface specification, Acknowledgment rules). This
   holds because the top's distributor starts a fragment only with
   enough credits, and the channel returns a credit only as its base
   passes a slot. The
   new datagram enters the window at that same edge, so it is picked at
   the next edge at the earliest.
5. What the checksum pipeline took at that edge leaves it within four
   edges. Header words 6 and 10 are the only ones that read the
   checksums, and they leave at least six cycles after the pick that
   loads ``slot``, so they carry sums taken after the pick.

With ``test_mode`` high every gate is open, and the mutant loads slot
15 at every falling edge instead of every rising edge. The interface
specification gives no outcome at the ports in test mode (Sign-off of
the top, Mutant survivors), so this is not checked.
