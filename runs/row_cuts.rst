Row cuts in the top
===================

In runs signoff-top-4 and signoff-top-5 two of the kit's extra-rule DRC
decks ran for hours on the top while the partition took minutes. The NWell
deck (extra0) finished with 0 markers after 12,609 s and 11,187 s, and the
latch-up deck (extra4, rules LU.c and LU.c1) never finished. It was stopped
after 5 h 0 min in signoff-top-5. Both decks run the kit's rules flat on
one thread.

Cause
-----

The top's core is mostly empty strip, filled with 402,587
``sg13g2_fill_2`` cells. Every cell of the kit carries its NWell and its
well and substrate tie strips over its full width, so abutted cells merge
them into one shape per row. Before the change the top had 57 rows of
4,453 um and 61 of 3,047 um, each one NWell and one tie strip over most of
the die. The partition's longest rows are 1,068 um, and most are 372 um.

A stack sample of the latch-up deck showed it inside a compound region
operation, which works through each polygon together with every edge that
touches it. On one row-long shape such work can grow with the square of
the row's length. That would explain why the NWell deck took 27 to 31
times as long on the top as on the partition, and the latch-up deck over
70 times, for only 6.1 times the area. Run rowcut-1 tested this by cutting
the rows alone.

Fix
---

The top's floorplan now cuts every row at a pitch of 250 um, with a gap of
4.8 um (10 sites) at each cut (``row_cut_pitch`` and ``row_cut_width`` in
the top's settings). The gap leaves 4.3 um between the NWell ends of two
row pieces. The top then has 2,361 rows, none longer than 250.08 um. Cells
and fill are placed only on the pieces, and the Metal1 rails end at each
gap, with every piece still crossed by about four TopMetal1 straps of the
grid. The partition is unchanged.

Run rowcut-1 built the cut top in a separate folder and ran
``signoff run --only drc`` on it. Run signoff-top-6 then ran the whole
sign-off on the same layout and passed, with the NWell deck at 1,023 s and
the latch-up deck at 1,124 s (runs/signoff_rudp_sender.rst).

======================= ============== ============================ ==============
Deck                    Partition      Top, uncut rows              Top, rows cut
                        (signoff-ch-2) (signoff-top-4 / -top-5)     (rowcut-1)
======================= ============== ============================ ==============
extra0 (NWell rules)    412 s          12,609 s / 11,187 s          1,074 s
extra1                  127 s          815 s / —                    654 s
extra2                  167 s          475 s / —                    244 s
extra3                  169 s          387 s / —                    273 s
extra4 (latch-up rules) 279 s          over 5 h 25 min / stopped    1,178 s
                                       after 5 h 0 min
extra5                  109 s          175 s / —                    153 s
whole drc group         —              —                            1,464 s
======================= ============== ============================ ==============

Every deck gave 0 markers on the cut top. Its ``drc`` check failed only
because the pending row for the unfinished deck was still listed, and the
row was then removed. The rowcut-1 times were taken while three other
KLayout jobs ran on the machine.

Flat timing moved slightly with the new placement of the top (run flat-3,
runs/flat_routed.rst). Worst setup stayed +0.417 ns, and the worst hold
went from +0.068 to +0.030 ns, at the top's intake registers. The worst
bus setup slack went from +1.136 to +0.939 ns (doc/bus_plan.rst).

Not kept
--------

Before the cause was found, the kit's whole deck was started in its own
deep (hierarchical) mode with four threads, once on the full top and once
on a copy of the top with the partitions emptied. Neither had finished
after 4.6 h and 1.5 h, and both were stopped once rowcut-1 had passed. They
gave no result and are not part of any check.
