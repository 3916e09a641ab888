Sign-off of the top
===================

Three whole runs of ``signoff run signoff/rudp_sender.toml -j 10
--record`` were started on the routed top. The first two were stopped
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
