The 1K derivative's first layouts (release 1.5)
===============================================

The derivative is built from the same sources and flow as release 1.4.
Before its first layout we changed both: the SRAM wrapper takes its depth
per instance, the retransmit buffer builds one 1,024 x 64 bank when the
design description defines ``RUDP_RETX_1K``, and every layout step reads
the level's top module and SRAM masters from its design description
(``designs/LEVEL.json``) in place of the 512 x 32's name. These runs were
made on the work tree between commits 3e415e1 and 9d14e6f, at 8 threads.

Release 1.4 from the changed sources
------------------------------------

Release 1.4's levels were built again from synthesis with the changed
sources. The instance names of its SRAMs now carry the wrapper's generate
scopes (``u_buffer.g_two_banks.g_bank[0].u_bank.g_512.u_sram_low``), so
its DEFs differ from release-10's, but the flow's final timing of both
levels is the same to the picosecond, and the partition's placed netlist
is proved equal to its RTL::

  rudp_channel  func_slow  +0.307  hold +0.214   func_fast +0.878  hold +0.049   (release-10: the same)
  rudp_sender   func_slow  +1.079  hold +0.220   func_fast +1.767  hold +0.078   (release-10: the same)
  eqcheck: exit 0 (equivalent)

The top's global route reports the same tightest area (135% at 1123.2,
1180.8 um) as release-10. Sign-off's record check of both levels against
release-10's figures is part of the release run.

The partition
-------------

Synthesis gives 8,654 logic cells (release 1.4: 8,763), with 64 capture
registers and the bank select fewer. The outline follows the plan:
259 rows, 1018.08 x 1001.70 um, which is the 52% rule with release 1.3's
cell area. The derivative's own cells (214,977 um2 after scan) would give
256 rows. We kept the plan's outline, since the pins were derived for it
and it leaves 11 um more for routing (``core_rows`` in its settings).

At placement the only failing path was the SRAM read, -0.04 ns with
ideal clocks, as the plan predicts. The read closes on the SRAM clock's
lead, and getting that lead took six trials of the clock tree step:

========= ============================================ ============ ============ ============
Trial     SRAM clock                                   Lead at tree Final lead   Read margin
========= ============================================ ============ ============ ============
der-ch-1  leaf tap, buf_8 at the pins, aim 0.75 ns     0.39         0.566        0.422
der-ch-3  inverted upper tap, buf_8 at the tap         0.66         0.924        0.724
der-ch-4  same, buf_4 chosen by the aim                0.53         0.914        0.700
der-ch-5  aim from the capture registers, pin slew     —            —            —
der-ch-6  driver at the tap, buf_8 at the pins         0.67, 0.65   0.821, 0.760 0.663, 0.600
========= ============================================ ============ ============ ============

The lead at the tree is the flow's own estimate in ns, counted from the
mean of all registers in der-ch-1 to der-ch-4 and from the capture
registers in der-ch-6; der-ch-6 gives both SRAMs.
Final lead and read margin are ``make read-path`` on the routed partition
at the slow corner with sign-off's capacitance scaling, the lead counted
from the capture registers' mean clock arrival (bound 0.6 to 0.9 ns).

- der-ch-1: the tree builder makes its upper levels of inverters, and
  the step took only buffered nets as taps. The earliest buffered net
  arrives at 0.65 ns, so the SRAM clock came out 0.35 ns later than aimed.
- der-ch-2 and der-ch-3: inverted nets serve as taps through an inverter
  (``sram_tap_inverted``). The earliest, ``clknet_1_0_0_clk`` at 0.23 ns,
  stands 0.9 mm from the pins, and a driver beside the pins left that
  wire's slew over the tap limit, so the driver moved beside the tap
  (``sram_driver_at_tap``). The lead then overshot, because the capture
  registers sit behind their gate about 0.09 ns after the mean, and the
  post-route repair sized the long wire's driver up for slew, which took
  another 0.2 ns off the SRAM clock.
- der-ch-4 to der-ch-6: the aim now counts from the registers that capture
  each SRAM's read data (``sram_lead_from_capture``), and a buffer beside
  the pins takes the long wire's end (``sram_pin_buffer``), so the repair
  has nothing left to size. der-ch-5 held the pins' slew with a single
  driver, which no tap could meet, and was stopped at the tree.

der-ch-6 is the layout kept. Its routed partition::

  func_slow  setup +0.164  hold +0.213     func_fast  setup +0.816  hold +0.049
  u_sram_high   read margin 0.663 ns   lead 0.821 ns   input setup 3.655 ns   input hold 0.197 ns
  u_sram_low    read margin 0.600 ns   lead 0.760 ns   input setup 3.714 ns   input hold 0.207 ns

The top
-------

The top floorplan follows release 1.4's strip, stations and margins
over the shorter partitions: 4192.80 x 1334.34 um (3.14:1, for which the
derivative's settings give the outline check its ratio).

der-top-1 stopped in global routing (GRT-0116). The placer had crowded
the intake queue into the corner between the east end of the FIFO macros
and the partitions, where the horizontal tracks ran at up to 197%, and
the intake's longest path (``write_enable_q`` to ``in_ready_q``) missed by
0.75 ns at placement through long wires there. Release 1.4's top, from
the same strip, reads 135% at its tightest spot.

der-top-2 places with routability as well as timing (``place_routability``
in the derivative's settings). Global routing then passed, with 181% at
the tightest spot and 1.5% of the die over 100%, and its repair took
setup from -0.51 ns at placement to +0.569 ns. Detailed routing ended with
no violation. The post-route repair needed five rounds, each with a
detailed route of about 5 minutes on the crowded strip (release 1.4's
top: 80 seconds in all)::

  func_slow  setup +0.274  hold +0.271     func_fast  setup +1.756  hold +0.085

Sign-off of der-top-2 failed two checks, and the project's clock check
a third:

- ``antenna``: one net that the last repair round had added, routed over
  TopMetal1, reached a ratio of 225 against 200 (``net6952`` at
  ``rebuffer6959/A``). The flow's own final check had reported it.
- ``electrical``: one load of a net from that round reached 1.012 ns of
  slew against 1.0 ns. The repair stops after its fifth round, and what
  that round adds is not looked at again.
- ``make clock-balance-1k``: all ``clk`` registers spread over 0.482 ns
  at the slow corner against 0.40 ns. The latest were the intake queue's
  (up to 2.71 ns late arrival): placed for routability, a queue entry
  spreads its 69 registers wide, and the balance had put 0.28 ns of
  buffers in front of its gate to bring the group's mean up, which took
  its far registers with it. The earliest were ``u_channel0``'s, whose
  balance in the third round read the partition 0.14 ns later than flat
  timing found it once its new buffers' wires were routed through the
  strip.

The fixes, each kept to the derivative's settings or to a stage that
changes nothing on a clean layout:

- A fix stage after the post-route repair (``flow/fix.tcl``, 9_fix)
  gives a net over an antenna ratio a diode and repairs a load over the
  slew or load limit, and routes what changed, in rounds on a new
  extraction until none is left. Release 1.4's levels have none, so the
  stage saves them as they are.
- A gated group is delayed no further than keeps its latest register
  within 0.18 ns of the level's mean (``gate_balance_latest``), and the
  partitions are balanced in a fourth repair round, on their routed
  buffers (``eco_balance_rounds``).

der-top-3 then spread its ``clk`` registers over 0.301 ns at the slow
corner, with every partition within 0.036 ns of the top's own mean::

  corner    top mean  handed   shift  u_channel0  u_channel1  u_channel2  u_channel3  spread
  fast         0.991         unbound      +0.010      -0.004      +0.036      +0.026   0.170
  slow         2.307         unbound      +0.032      -0.006      +0.015      -0.026   0.301
  typical      1.472         unbound      +0.009      -0.014      +0.030      +0.009   0.219

Its fix stage first used the post-route repair's margins (25% on slew)
and did not converge in five rounds: each round's rerouted nets left one
or two new slew misses or antenna ratios, and bridges in the antenna
repair rerouted more nets (8 violating nets became 16), so the stage now
repairs antennas with diodes alone. With a repair margin of 5% it ended
clean after two rounds of 8 and 10 cells, at +0.029 ns of setup on the
flow's extraction, and sign-off's antenna, slack and electrical groups
passed on it. Release-11 ran before the margin was changed and ended
with two slew misses (runs/release_1_5.rst).

Open after these runs: the derivative top's strip is more crowded than
release 1.4's, which costs routing time (the post-route repair took about
25 minutes against 2), leaves less setup margin at the top, and leaves
less room for a metal-only change there.
