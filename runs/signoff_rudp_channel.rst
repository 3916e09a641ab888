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
======================= ============================================ ===================================================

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
table clock gate with its clock inverted) are beyond the ports' reach:
the first loads 0 in the first cycle of any reset because its source is
reset too, and the second captures the same stable data half a cycle
early.
