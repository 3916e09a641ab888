# Banchory-RUDP

Banchory-RUDP is the four-channel reliable UDP readout sender of a
detector front-end chip, in IHP SG13G2 at 120 MHz. It takes event
fragments from the aggregator on a 64-bit stream, cuts them into UDP
datagrams with a 32-bit sequence number, sends them on four 32-bit link
MAC streams, and keeps each datagram in a retransmit buffer until the DAQ
farm acknowledges it. One channel partition (`rudp_channel`, four SRAMs)
is laid out once and placed four times under the top (`rudp_sender`, two
SRAMs for the intake FIFO, the distributor, the acknowledgment receiver
and the register ring node). The 1K derivative is a second product from
the same sources: its partitions (`rudp_channel_1k`) keep each channel's
retransmit buffer in two 1,024 x 32 SRAMs, which makes the block 5.4%
smaller (`rudp_sender_1k`, 10 SRAMs in all).

![Top level, routed: four partitions in a row along the south edge, the top's strip above them](runs/rudp_sender.png)

**Release 1.6, not signed off.** Release 1.6 mends the acknowledgment
rule after a core reset: until software writes `SESSION`, a channel drops
every acknowledgment and counts it in ACK_DROPPED, where it used to apply
acknowledgments of session 0, the register's reset value (doc/interface.rst,
sections Core reset alone and Revisions). `REVISION` reads 2. The change is
in the partition that both products share, so every level was laid out
again. One `make -j2 signoff` of commit 849c8c0 from a clean clone and an
empty build folder (run release-21) gave SIGNOFF PASS at all four
levels, `rudp_channel`, `rudp_sender`, `rudp_channel_1k` and
`rudp_sender_1k`. Every project check passed but two, which keep the
release from being signed off (signoff/pending, runs/release_1_6.rst):

- The clock balance between the levels. At release 1.4's top all `clk`
  registers spread over 0.468 ns at the slow corner against 0.40 ns, and
  the top's own mean is 0.053 and 0.065 ns later than the hand-off's at
  the typical and fast corners against 0.05 ns. The derivative's registers
  spread over 0.528 ns, and its partitions sit 0.130 to 0.169 ns ahead of its
  top's mean at the slow corner against 0.10 ns.
- The workload power with each SRAM access counted once (`make
  macro-power`), which stands in for sign-off's power check where that
  check miscounts the SRAMs (a `tool:` row, see Open items): neither
  product meets its power goal by that count.

`make handoff` built and read back every view of both products from the
same build.

Release 1.5 (run release-13) stays the last release signed off at every
level with every project check; its figures are in runs/release_1_5.rst.

Release 1.4 made the pins of both levels a fixed assignment
(`constraints/*.pins`, `make check-pins`), balanced the clock between the
levels and through the top's clock gates after routing (`make
clock-balance`), and added the bench case that holds a resend over a turn
of the timeout wheel. Release 1.5 added the 1K derivative. Release 1.6
keeps the outline, pins, limits and power goals of both products.

## Targets and results

Release 1.4's product, the 18-SRAM block. Every figure is from run
release-21 at commit 849c8c0 unless its row names another run. Release
1.4's layouts in release-21 equal those of release-18 (d5db394), final
DEF for final DEF.

| Target | Goal | Measured in release-21 |
| --- | --- | --- |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.235 ns (slow), hold +0.034 ns (fast) |
| Core clock, top | 8.333 ns, both modes, 5% OCV | setup +0.518 ns (slow), hold +0.066 ns (fast) |
| Core clock, flat across both levels | non-negative slack, func and shift, slow, typical and fast | setup +0.518 ns, hold +0.066 ns; at typical +1.712 / +0.128 ns |
| Every planned bus, flat | non-negative slack | worst +2.425 ns setup at the slow corner (credit returns), +0.166 ns hold at the fast corner (register bus out); doc/bus_plan.rst |
| Clock balance, partitions against the top's own mean | 0.10 ns at slow, typical and fast | -0.096 to -0.034 ns (slow), -0.094 to -0.061 ns (typical), -0.081 to -0.035 ns (fast) |
| Clock spread, all `clk` registers | 0.40 ns at the slow corner | **not met**: 0.468 ns |
| The top's own mean `clk` arrival | within 0.05 ns of release 1.3's 2.365 / 1.459 / 0.942 ns | 2.384 ns at slow (+0.019); **not met** at typical and fast: 1.512 / 1.007 ns (+0.053 / +0.065 ns) |
| Pins of both levels | every pin as assigned | 251 of 251 (partition) and 292 of 292 (top), none moved (`make check-pins`) |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel (`make assertions`) |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Short and unbalanced fragments | computed ceiling 35.6 / 82.8 / 99.2 / 33.3 % | 35.5 / 82.4 / 100 / 33.4 % |
| Workload power, partition | 6.9 mW or less | 4.97 mW by sign-off; **not met** with each SRAM access counted once: 8.93 mW (`make macro-power`) |
| Workload power, top with its partitions | 60.0 mW or less | 53.90 mW by sign-off; **not met** with each SRAM access counted once: 69.74 mW |
| Data transition | 1.0 ns in every mode | every pin within its limit at every corner (sign-off electrical) |
| Clock path transition | 0.23 ns in every mode (doc/plan.rst, section Transition limits) | 0.188 ns (partition) and 0.197 ns (top) at the slow corner; register clock pins 120 and 141 ps at typical, against sign-off's 150 ps |
| `scan_en` transition in shift | 1.0 ns, sized for about 0.6 ns | 0.518 ns (partition) and 0.527 ns (top) at the slow corner, on the routed layout with sign-off's extraction |
| Clock gates | no enable short of its gate's lead | 192 gates in the partition and 114 in the top (47 of the RTL's and 67 clones), none flagged after the tree or after routing |
| Die area, partition | 1,098,300 um2 or less | 1,096,778 um2 (1018.08 x 1077.30 um, the outline of release 1.1) |
| Die area, top | 5,950,000 um2 or less | 5,911,596 um2 (4192.80 x 1409.94 um) |
| Partition cells | 16,000 (estimate) | 8,824 logic cells, 13,173 placed |
| Top cells of its own | 13,000 (estimate) | 4,748 logic cells, 13,060 placed (whole design 40,044 logic and 65,752 placed) |
| Static IR drop | 1.5% per level, 3% in all | partition 0.041%, top 0.670% |
| Coverage | 90% lines and branches | partition 100% / 99.5%, top 99.7% / 99.2% |
| Mutants | 85% caught, 70% in control | partition 28 of 30, top 30 of 30; control 20 of 20 at both |
| Enable mutants (`make enable-mutants`) | every new enable's mutants caught | 51 of 56 caught on release 1.6's RTL (run enable-mutants-4 at 61209be), 5 listed survivors (see Open items) |
| DRC and LVS, both levels | clean | clean (density rules not checked, see below) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide |
| Spare cells | about 2% of the logic, 14 clusters in the partition, 8 in the top | 14 and 8 clusters of 13 gates and a spare flop, fixed, inputs tied |
| Spare and revision pins under another net's Metal2 | none | 0 at both levels (`make spare-access`) |
| `REVISION` | 2 | read by every bench run |
| Hand-off views | every view read back by its consumer | 16 of 16 read back (`make handoff` on release-21's build); the top's model reads `in_data[59]` 0.039 ns tighter than its netlist, reported apart (Open items) |

The cell counts are about half of the requirements' estimates; nothing
was added to reach them (runs/first_synthesis.rst).

Against release 1.5 (release-13), from each run's sign-off and flat
timing (runs/release_1_6.rst):

| Figure | Release-13 | Release-21 |
| --- | --- | --- |
| Partition setup / hold (sign-off) | +0.251 / +0.073 ns | +0.235 / +0.034 ns |
| Partition workload power, clock power (sign-off) | 4.94, 1.79 mW | 4.97, 1.86 mW |
| Partition placed cells, cell area | 13,228, 257,810 um2 | 13,173, 257,902 um2 |
| Partition's own mean clk insertion, slow | 1.343 ns | 1.323 ns |
| Top setup / hold (sign-off) | +1.070 / +0.069 ns | +0.518 / +0.066 ns |
| Top workload power with partitions, clock power (sign-off) | 51.72, 2.40 mW | 53.90, 2.87 mW |
| Top placed cells, cell area | 12,415, 204,222 um2 | 13,060, 212,597 um2 |
| The top's own mean clk insertion, slow / typical / fast | 2.328 / 1.469 / 0.980 ns | 2.384 / 1.512 / 1.007 ns |
| Spread of all clk registers, slow | 0.296 ns | 0.468 ns |
| Flat setup / hold | +0.578 / +0.078 ns | +0.518 / +0.066 ns |
| Static IR drop, partition / top | 0.051% / 0.675% | 0.041% / 0.670% |

The top now places for routability and stands its FIFO macros against
the core's north edge, so that its repair after routing can route its
changes in the strip under them (doc/plan.rst, section Floorplan). It
spends 8,375 um2 more on cells, most of them repair buffers in that
strip, and 67 clones of clock gates whose registers spread along the
FIFO's data pins; its clock power rose by 0.47 mW.

## The 1K derivative: targets and results

Release 1.6's derivative passes sign-off at both levels in run
release-21, and of the project's checks only its clock balance fails.
Release 1.5's derivative (run release-13, `REVISION` 1) is recorded in
runs/release_1_5.rst.

The derivative is built and signed off by the same `make signoff` as
release 1.4, from the same RTL with `RUDP_RETX_1K` defined in its design
descriptions (`designs/rudp_channel_1k.json`, `designs/rudp_sender_1k.json`),
on its own outline, derived pins and locked area goals (doc/plan.rst,
section The 1K derivative). It departs from the requirements in its
memories alone, which the first row states in place of claiming them.
Release 1.4 remains the product that meets those clauses. Every figure
is from release-21 at 849c8c0.

| Target | Goal | Measured in release-21 |
| --- | --- | --- |
| Memories | the requirements: four 512 x 32 per channel in two 64-bit banks, 18 SRAMs | **not met, by design**: one 1,024 x 64 bank of two 1024 x 32 per channel, 10 SRAMs (8 of 1024 x 32, 2 of 512 x 32 for the intake FIFO, `make check-srams`) |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.110 ns (slow), hold +0.048 ns (fast) |
| Core clock, top | 8.333 ns, both modes, 5% OCV | setup +0.794 ns (slow), hold +0.083 ns (fast) |
| Core clock, flat across both levels | non-negative slack, func and shift, slow, typical and fast | setup +0.500 ns, hold +0.068 ns; at typical +1.557 / +0.134 ns; the partition alone in shift mode +0.134 ns |
| SRAM read path, each 1024 x 32 | at least 0.2 ns at the slow corner after routing (doc/plan.rst) | +0.512 and +0.500 ns (`make read-path`) |
| SRAM clock's lead over its capture registers | 0.6 to 0.9 ns at the slow corner | 0.639 and 0.629 ns |
| Clock balance, partitions against the top's own mean | 0.10 ns at slow, typical and fast | **not met**: -0.169 to -0.130 ns (slow), -0.125 to -0.091 ns (typical); -0.097 to -0.064 ns (fast) |
| Clock spread, all `clk` registers | 0.40 ns at the slow corner | **not met**: 0.528 ns |
| The top's own mean `clk` arrival | reported, not bound | 2.325 / 1.474 / 0.986 ns (release 1.4: 2.384 / 1.512 / 1.007 ns) |
| Pins of both levels | every pin as its derived assignment | 251 of 251 and 292 of 292 (`make check-pins`, `make check-pins-derived`) |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Workload power, partition | 6.9 mW or less | 5.37 mW by sign-off (release 1.4: 4.97 mW; the plan estimated 5.2 mW); **not met** with each SRAM access counted once: 10.04 mW (`make macro-power`) |
| Workload power, top with its partitions | 60.0 mW or less | 54.79 mW by sign-off (release 1.4: 53.90 mW); **not met** with each SRAM access counted once: 73.52 mW |
| Die area, partition | 1,020,000 um2 or less | 1,019,811 um2 (1018.08 x 1001.70 um) |
| Die area, top | 5,600,000 um2 or less | 5,594,621 um2 (4192.80 x 1334.34 um), 5.4% under release 1.4's |
| Cells | 16,000 and 13,000 (estimates) | partition 8,635 logic cells, 12,191 placed; top 4,792 logic cells, 12,910 placed |
| Static IR drop | 1.5% per level | partition 0.034%, top 0.595% |
| Coverage | 90% lines and branches | partition 100% / 99.5%, top 99.7% / 99.2% |
| Mutants | 85% caught, 70% in control | partition 93% (28 of 30), top 100%; every control mutant caught at both |
| Data and clock transition, `scan_en` | 1.0 and 0.23 ns | every pin within its limit (sign-off electrical); clock 0.189 ns (partition) and 0.199 ns (top), `scan_en` 0.489 and 0.538 ns at the slow corner |
| Clock gates | no enable short of its gate's lead | 191 gates in the partition and 105 in the top, none flagged after the tree or after routing |
| DRC and LVS, both levels | clean | clean (density rules not checked) |
| Spare and revision pins under another net's Metal2 | none | 0 at both levels |
| Hand-off views | 16 views under the derivative's names, each read back and checked against the signed-off one | 16 of 16 read back and equal to the signed-off files under the names put back; both products' four GDS files stand in one library, and the manifest lists both (`make handoff` on release-21's build) |

## Releases

| Release | Commit | Run | Rebuilt by |
| --- | --- | --- | --- |
| 1.0 | 3f82667 (documents e6bed1f) | release-2 | `make signoff` at its commit (see below) |
| 1.1 | 8b30789 (`make handoff` at 86e1371, which changes only the hand-off's model check) | release-4 | `make signoff` at its commit, `make handoff` at 86e1371 |
| 1.2 | 7761e10 | release-5 | `make signoff` at 7761e10 to 23b3679 (see below) |
| 1.2.1 | 7761e10, metal-only change of 1.2 | release-5 | `make signoff` at 7761e10 to 23b3679, which builds 1.2 and then the change; `make handoff` there hands off 1.2.1 |
| 1.3 | 8adab86 | release-8 | `make signoff` at 8adab86, `make handoff` (from 6bd1c55 on, the clock balance check fails it) |
| 1.4 | 32af997 | release-10 | `make signoff` at 32af997 to 1c0e20d; `make handoff` at da16088 to 1c0e20d (run at 4addfd9) |
| 1.5 | 521537d: release 1.4's design unchanged, and the 1K derivative | release-13 (release-12 at bcfef0e signed off the same figures, with the derivative's SRAM cells named as the 512 x 32's) | `make -j2 signoff` at 521537d to 1c0e20d, which builds and signs off all four levels; `make handoff` at b21f94d to 1c0e20d hands off both products |
| 1.6, not signed off | 849c8c0: the acknowledgment rule after a core reset, `REVISION` 2, new layouts of both products | release-21 | `make -j2 signoff` at 849c8c0 builds all four levels, all four pass sign-off, and the clock balance checks of both products fail (Open items); `make handoff` there hands off both products |

Releases 1.2 and 1.2.1 are rebuilt together from any commit between
7761e10 and 23b3679, where `make signoff` builds release 1.2 from the
sources and release 1.2.1 from its patch and edit in `eco/` on release
1.2's routed top. From release 1.3 on, that change is in the RTL and its
files have left the head (eco/README.rst), so the head no longer builds
either. At those commits sign-off's `lock` check now fails, because the
locked limits have since gained the data transition limit and the power
goals, which release 1.2 was not built to; the rest was not run again
here. The metal-only stage stays in the flow for the next change
(`mk/eco.mk`): CI runs its self-test (patch application, the net
compare, the splice and the routed-log check on small cases), while the
edit, the routing of changed nets and the sign-off of a changed top run
only with a change's own files and are not tested at the head.

Release 1.0 is rebuilt from its own commit with the same `make signoff`.
Its `signoff/rudp_sender.limits.toml` holds the earlier goal of
6,679,000 um2, which its outline of 6,678,815 um2 meets. That file is
no longer the locked copy, so at that commit sign-off's `lock` check
fails on it; this was not run again here.

## Open items

`signoff/pending` lists these open items:

- The clock balance between the levels (`clock-balance`, run
  release-21). At release 1.4's top all `clk` registers spread over
  0.468 ns at the slow corner (0.40 allowed), and the top's own mean is
  2.384, 1.512 and 1.007 ns, +0.019, +0.053 and +0.065 ns from the
  hand-off's (0.05 allowed); the partitions sit within 0.096 ns of it.
  The derivative's registers spread over 0.528 ns, and its partitions
  sit 0.130 to 0.169 ns ahead of its top's mean at the slow corner and
  0.091 to 0.125 ns at typical. At both tops the spread lies among the
  top's own registers. The top is placed for routability, so that its
  repair after routing can route in the strip under the FIFO macros,
  and its intake spreads along the FIFO's data pins. Release 1.6 clones
  the gates of spread groups and keeps the gate balance from drifting,
  which took release 1.4's spread from 0.753 to 0.468 ns. The balance
  moves late groups to earlier taps on estimated wires, and each round
  of repair in the strip moves the tree by -0.11 to +0.12 ns against
  those estimates, so nine trials of other moves, new taps and resizes
  did no better (runs/release_1_6.rst). The registers straight on the
  tree's early leaves are not yet delayed in the final layouts. The
  partitions' offset has a cause of its own: the top's balance takes
  each partition's latency from its timing view, which is measured with
  the SDC's `sg13g2_buf_4` on the clock port and reads the derivative's
  partition 0.109 ns slower than behind the `sg13g2_buf_16` that drives
  three of its four instances in the layout. Neither was changed in release 1.6.
- Power counted once per SRAM access (`macro-power`, a `tool:` row).
  Sign-off's power check weights an SRAM state such as a write by the
  product of its pins' duty cycles, and the SRAM wrapper ties each port's
  enables to one net, so a write on 12% of the cycles is counted as if on
  1.4% (`make macro-power-probe` shows the timer doing so on one macro).
  `make macro-power` (`scripts/macro_power.py`) counts those states with
  each net as one variable, from sign-off's own activity and results,
  and stands in for sign-off's power check: on release-21 it gives 8.93
  mW for release 1.4's partition and 69.74 mW for its top with the
  partitions, and 10.04 and 73.52 mW for the derivative's, against 6.9
  and 60.0 mW. **Neither product meets its power goal by this count**;
  by sign-off's figure both do. The goals were set under release 1.2.1's
  sign-off figures, counted the same way, and that release was not
  counted again. The retransmit buffer's accesses follow the workload,
  so no layout setting closes the gap; a change of the channel's data
  path was not studied (runs/sram_power.rst). Sign-off 1.6d, tried
  again in release-21, gave the same 4.97 mW for release 1.4's partition.

Release 1.6 also leaves these:

- The partition's mutants: 28 of 30 caught in release-21 (the bar is 26;
  27 of 30 in release-17's draw). The survivors seen in these draws are
  `frag_valid_q` without its reset, which the top's reset hides because the distributor holds `frag_valid` low for longer than a
  cycle; the test enable of a retransmit bank's capture gate inverted,
  which only scan shift shows; and the header builder's `in_payload`
  stuck at 1 in `final_word`, which no run tells apart. None has a test
  yet. The new `SESSION` flag drew no mutant; three hand-made faults of
  it fail the `resets` run (tb/README.rst).
- No bench run sends a ring frame in the first `ring_clk` cycle in which
  the node takes frames after a ring reset (the interface specification,
  section Ring reset alone). Only the assertion self-test's node model
  (`tests/cases/assertions/`) and a trial on the node's RTL cover it.
- The bench marks `SESSION` as written when the ring's answer returns,
  later than the core takes the write, so an acknowledgment in between
  would be judged wrongly; no run sends one there.
- The budgets and the bus plan (doc/budgets.rst, doc/bus_plan.rst) carry
  release-19's tables of release 1.4's product (`make docs-update`),
  whose layouts release-21 rebuilt unchanged.
- Release 1.4's top leaves `in_data[59]` on a port wire of 103 fF to the
  first of its 15 hold buffers, five times the next largest input pin's
  load. The top's Liberty model lumps that wire into the pin's
  capacitance and reads the port's setup 0.039 ns tighter than the
  netlist at the slow corner, beyond the 0.020 ns that the hand-off's
  model check allows, so the check reports that port apart
  (`mk/handoff.mk`). The aggregator's driver must take the 103 fF.

These were not checked, or hold with a caveat.

The 1K derivative:

- The derivative's GDS names 26 of the kit's 1024 x 32 inner cells
  `NAME_1024x32` (`make sram-gds`), because the kit's 512 x 32 and
  1024 x 32 layouts give them the same names but draw them differently
  (three with two Metal1 labels 10 to 25 nm apart, the others placing
  those or equal children under other names). Each renamed layout is
  checked to differ from the kit's only in names, and `make
  check-sram-gds` (in CI) shows that the two can stand in one library
  and that the kit's own files cannot. The macros are black boxes to
  sign-off's LVS, which reads only their pins; release-12, before the
  renaming, passed it with the 512 x 32's labels in the derivative top's
  1024 x 32 macros.
- Its top's strip is as tall as release 1.4's over shorter partitions,
  and the repair after routing works among wires that already fill the
  strip under the FIFO macros (runs/derivative_1_5.rst,
  runs/release_1_6.rst). Less room is left there for a metal-only change
  than in release 1.4.
- The fix stage after the repair mends what the repair's last round left
  over a limit, with a 5% repair margin and `test_mode`'s case analysis
  lifted. In release-21 it found nothing to mend at the derivative's
  top. A layout on which it ends with a miss left fails sign-off's
  electrical or antenna check.
- The partition clocks its MAC output registers 0.15 ns late, for their
  gate's enable from `mac<k>_ready` (doc/plan.rst, section The 1K
  derivative), so its MAC outputs keep +0.694 ns of setup slack in flat
  timing against release 1.4's +1.114 ns.
- The derivative draws 0.89 mW more than release 1.4 by sign-off's
  figure (54.79 against 53.90 mW), against an estimate of 1.1 mW.
  Counted once per access the difference is 3.78 mW, because its macros
  are enabled on twice the share of cycles, which sign-off's weighting
  counts four times (runs/sram_power.rst).
- Each SRAM's clock lead rests on a tap of the tree's inverted upper
  levels about 0.9 mm from the pins, with a driver beside the tap and a
  buffer beside the pins. A tree built differently could offer no such
  tap; `make read-path` would then fail.
- The partition keeps the plan's 259 rows. The derivative's own cells
  would give 256 by the outline rule, 11 um less.
- The derivative's hand-off views were checked against its signed-off
  files and read back by their consumers; no chip has placed them.

Release 1.4:

- The kit's density rules were not checked at either level. Metal fill
  is added when the chip is assembled, not in this block, so the block
  is handed over without fill (doc/integration.rst).
- No bench run raises `test_mode` or switches `scan_en`. A clock gate's
  test enable is set aside in sign-off's mutants and caught by the scan
  shift check on the netlist (runs/signoff_rudp_sender.rst). Capture at
  the functional clock rate is not timed; shift mode times capture at
  the 25 MHz shift clock.
- Five of the 56 enable mutants survive the testbench and are listed in
  `tests/cases/enable_mutants/pending`. None can be seen at the top's
  ports: the partition's answer register loaded without its clear or its
  reset term, and three counters whose enables lose a reset term that
  their asynchronous reset makes redundant. The `timeouts` run's last
  phase now catches the `armed` fault of release 1.3 (run
  enable-mutants-3, 10 minutes, on release-10's build).
- The `armed` case tries one channel, one wheel phase and one stall of
  576 cycles (36 ticks of 16). Its window for the next copy after the
  stall (29 to 56 cycles after the resend's last word) allows 8 cycles
  for the pick, a figure of the bench, not of the specification.
- No metal-only change has yet run on a base routed with the spare pins
  kept clear, so the access that `make spare-access` shows is not yet
  proved by an edit.
- All spare flops are on `clk`. A change that needs a `ring_clk` register
  has no spare for it.
- The top's own mean `clk` arrival is held to release 1.3's by aiming
  the gated groups, not by the tree: the tree builder's own mean moved by
  up to 0.17 ns between close builds (runs/clock_balance_1_4.rst), and in
  release-21 the late gated groups held it out of bounds at the typical
  and fast corners (above).
- `ring_clk` is not balanced to a hand-off figure, and no check bounds
  its mean register arrival (0.613 ns at the slow corner in release-21,
  0.723 ns in release-10, 0.584 ns in release 1.3).
- The balance moves gates onto other nets of the top's tree after
  routing. Each move changes the clock net of a gated group, which is
  proved by sign-off's equivalence and timed by sign-off, but has no test
  of its own.
- Gate cloning clones a gate whose enable has under 1.5 ns of slack after
  placement, and at the top a gate whose registers spread over more than
  400 um. In release 1.6 the partition keeps the gates that synthesis
  made, and the top's 47 gates gain 67 clones. Cloning every gate cost
  the partition 0.87 mW in a trial.
- The antenna fix by changing layers, in the metal-only stage, was never
  exercised.
- The top's Liberty model reads `rst_n`, `ring_rst_n` and, in shift,
  `scan_en` looser than its netlist does, because the SDC bounds them
  with `-ignore_clock_latency` (runs/handoff_views.rst,
  runs/release_1_1.rst).
- The sign-off compares some of the partition's points with the RTL by
  random simulation rather than a proof (3 of the partition's 2,399 registers in release-10, bits of the answer register `u_regs.reg_rdata`).
- The partition's worst hold slack at its own sign-off is +0.034 ns, and
  the top's +0.066 ns (release-21). The derivative's partition keeps
  +0.110 ns of setup and +0.048 ns of hold.

## Hand-off

`make handoff` writes `build/handoff/` from the final layouts of both
products: GDS of the top (partitions and SRAMs merged) and of the partition,
the flat netlist, LEF and Liberty (slow, typical, fast) of both levels,
their SPEF at the rules' nominal, and standalone SDC files of the top for `func` and `shift`
with both transition limits, with a manifest that names the commit and
how each view was read back. Release 1.4's 16 files keep their names
(`rudp_sender.gds`, `rudp_channel.lef` and so on). The 1K derivative's
16 files are named after its levels, and every cell of its own is renamed
in them (`rudp_channel` to `rudp_channel_1k`, `rudp_sender` to
`rudp_sender_1k`), so that both products can stand in one library. Each
renamed view is checked against the signed-off file it was made from,
and the four GDS files are checked to stand in one library, where a
cell name that two files share must stand for the same cell.
`make handoff-rudp_sender` and `make handoff-rudp_sender_1k` build and
read back one product without the manifest, and the logs of each product
are in `build/handoff/logs/` under its top level. `doc/integration.rst` describes them for
the chip integrator, `doc/budgets.rst` gives the partition's port
budgets and `doc/bus_plan.rst` the bus plan.

The tables in the budgets and the bus plan are generated from the final
layouts and the flat timing. `make signoff` fills copies of both
documents in `build/docs/` and leaves `doc/` as it is. After a run whose
figures are to be kept, `make docs-update RUN_NAME=release-19` generates
them again from that build and writes them into `doc/` with the run's
name in each. Without a name it stops and writes nothing. The committed
documents carry release-19's figures of release 1.4's product, whose
layouts release-21 rebuilt unchanged.

## Documents

- `doc/interface.rst`: the specification of ports, formats, registers and rules.
- `doc/plan.rst`: structure, clocks, floorplan, long buses, power recovery, transition limits, power and budgets.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `doc/protocol_models.rst`: the two Murphi models of the window and the messages.
- `tb/README.rst` and `tb/assertions/README.rst`: the testbench and the interface assertions.
- `doc/bus_plan.rst`: length, layers, repeaters, stations and flat slack of every long bus.
- `doc/budgets.rst`: the partition's port budgets and their slack at the boundary.
- `eco/README.rst`: how a metal-only change is made on a base release.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and checking

The project needs the machine's `signoff` command (the project's sign-off),
the team's synthesis, place-and-route, simulation and equivalence tools
(`tools/README.rst` names them, their versions and which step each runs),
OpenROAD and KLayout for pictures and GDS, Verilator, Python 3.11, and the
IHP SG13G2 kit under `$PDK_ROOT`. `make model` also needs the Debian
package rumur.

| Command | What it does |
| --- | --- |
| `.ci/run` | the landing checks (the test command): sign-off's lock, design, bench, coverage and mutants at all four levels, both products' partitions through placement and their equivalence, the early sign-off of all four levels, the SRAM counts, the floorplan and scan targets, the own checks' bad cases (the metal-only stage's and the enable mutants' among them), and the interface assertions |
| `make bench` | every testbench run in the simulator |
| `make assertions` | the interface assertion runs and the acknowledgment latency |
| `make place-rudp_channel` | the partition through placement |
| `make trial-rudp_channel`, `make trial-rudp_sender` | a level through global routing, with the slack of the paths that decide its floorplan |
| `make layout` | all four levels to GDS: release 1.4's (`make layout-1_4`) and the 1K derivative's (`make layout-1k`) |
| `make read-path` | each SRAM's read path, its clock's lead over the registers that capture its data, and the SRAM inputs' setup and hold, at every level on sign-off's extraction |
| `make check-srams`, `make check-sram-selftest` | each product's SRAMs counted over its synthesized netlists; a layout step run on a netlist whose SRAMs were taken out, which must stop |
| `make checks-1k`, `make early-1k` | the project's checks, or sign-off's early run, of the 1K derivative alone |
| `make clock-balance` | the partitions' and the top's own mean `clk` arrival and the spread at three corners of flat timing, against the bounds of release 1.4 |
| `make clock-trace` | arrival at each partition's pin and registers and at each gated group of the top, per corner, on sign-off's parasitics |
| `make check-pins` | every pin of every built level, release 1.4's and the 1K derivative's, against its assignment |
| `make derived-pins`, `make check-pins-derived` | the 1K derivative's pin assignments derived again from release 1.4's, written or compared with the committed ones |
| `make clock-gates` | each clock gate's registers, enable slack, lead and skew at both levels after the tree and after routing, failing on a gate whose enable slack is negative with the tree's clocks (runs/clock_gating.rst) |
| `make spare-access` | other nets' Metal2 over the spare and revision pins of both routed levels (runs/spare_access.rst) |
| `make enable-mutants` | the hand-written mutants of the clock-gating enables, each through the testbench in its own copy of the sources (about 30 minutes, outside CI) |
| `make power-report` | workload power by class, unit and register group at both levels, from their sign-off runs |
| `make macro-power`, `make macro-power-selftest`, `make macro-power-probe` | each level's power with every SRAM access counted once, from its sign-off run, against its goal (fails while both products are over, signoff/pending); its cases; the timer's weighting of tied enables on one macro |
| `make sram-gds`, `make check-sram-gds` | the kit's SRAM layouts with the project's cell names in `build/srams/`, and the check that they stand in one library while the kit's own files do not |
| `make signoff` | all four levels to GDS, sign-off of each partition and top of both products, the project's own checks of both, the power report and the generated documents in `build/docs/` (`make -j2 signoff` lays out the derivative beside release 1.4's sign-off) |
| `make docs-update RUN_NAME=NAME` | the port budgets and the bus plan generated from the build and written into `doc/` under the run's name |
| `make handoff` | the hand-off views of release 1.4 and of the 1K derivative (its cells renamed) in `build/handoff/`, each read back, with a manifest |
| `make eco-rudp_sender` | a metal-only change of the top, from its patch, edit and configuration (eco/README.rst) |
| `make model` | the protocol models (outside CI) |

`build/` is a link to a folder outside the repository, or a plain folder
that make creates; nothing in it is committed.
