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
again. One `make -j2 signoff` of commit 4ee5d08 from a clean clone and an
empty build folder (run release-17) gave SIGNOFF PASS for `rudp_channel`
and `rudp_sender`, and release 1.4's flat timing passed in both modes at
every corner. Release 1.4's clock balance between the levels misses its
bounds: the top's strip had to be placed for routability before the
repair after routing could route its changes, and that placement left the
intake's and the ring node's gated groups up to 0.69 ns late against the
top's own mean, which spreads all `clk` registers over 0.753 ns at the
slow corner against 0.40 ns (signoff/pending, runs/release_1_6.rst).
The 1K derivative is not signed off either: its partition passed
sign-off (release-17), but its top's repair after routing left 3,456
violations under the FIFO macros in its last round, and the fix stage's
rerouting had not cleared them (2,880 after its second round) when the
run was stopped. Release 1.5 (run release-13) stays the last release
signed off at every level with every project check; its figures are in
runs/release_1_5.rst.

Release 1.4 made the pins of both levels a fixed assignment
(`constraints/*.pins`, `make check-pins`), balanced the clock between the
levels and through the top's clock gates after routing (`make
clock-balance`), and added the bench case that holds a resend over a turn
of the timeout wheel. Release 1.5 added the 1K derivative. Release 1.6
keeps the outline, pins, limits and power goals of both products.

## Targets and results

Release 1.4's product, the 18-SRAM block. Every figure is from run
release-17 at commit 4ee5d08 unless its row names another run; the
project's checks on release 1.4's levels ran on that build (`make
flat-timing clock-balance scan-shift xcheck tm2-spacing clock-slew
scan-enable-slew check-floorplan-rudp_channel check-floorplan-rudp_sender
spare-access clock-gates`), because the run stopped at the derivative's
top before `make signoff` reached them.

| Target | Goal | Measured in release-17 |
| --- | --- | --- |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.235 ns (slow), hold +0.034 ns (fast) |
| Core clock, top | 8.333 ns, both modes, 5% OCV | setup +0.443 ns (slow), hold +0.074 ns (fast) |
| Core clock, flat across both levels | non-negative slack, func and shift, slow, typical and fast | setup +0.443 ns, hold +0.076 ns; at typical +1.505 / +0.143 ns |
| Every planned bus, flat | non-negative slack | worst +2.384 ns setup (credit returns), +0.498 ns hold (fragment bus) |
| Clock balance, partitions against the top's own mean | 0.10 ns at slow, typical and fast | **not met**: -0.161 to -0.092 ns (slow), -0.113 to -0.061 ns (typical), -0.073 to -0.027 ns (fast) |
| Clock spread, all `clk` registers | 0.40 ns at the slow corner | **not met**: 0.753 ns |
| The top's own mean `clk` arrival | within 0.05 ns of release 1.3's 2.365 / 1.459 / 0.942 ns | **not met**: 2.444 / 1.549 / 1.036 ns (+0.079 / +0.090 / +0.094 ns) |
| Pins of both levels | every pin as assigned | 251 of 251 (partition) and 292 of 292 (top), none moved (`make check-pins`) |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel (`make assertions`) |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Short and unbalanced fragments | computed ceiling 35.6 / 82.8 / 99.2 / 33.3 % | 35.5 / 82.4 / 100 / 33.4 % |
| Workload power, partition | 6.9 mW or less | 4.97 mW by sign-off; **not met** with each SRAM access counted once: 8.93 mW (`make macro-power`) |
| Workload power, top with its partitions | 60.0 mW or less | 52.89 mW by sign-off; **not met** with each SRAM access counted once: 68.74 mW |
| Data transition | 1.0 ns in every mode | every pin within its limit at every corner (sign-off electrical) |
| Clock path transition | 0.23 ns in every mode (doc/plan.rst, section Transition limits) | 0.188 ns at both levels at the slow corner; register clock pins 120 and 122 ps at typical, against sign-off's 150 ps |
| `scan_en` transition in shift | 1.0 ns, sized for about 0.6 ns | 0.518 ns (partition) and 0.578 ns (top) at the slow corner, on the routed layout with sign-off's extraction |
| Clock gates | no enable short of its gate's lead | 192 gates in the partition and 47 in the top, none flagged after the tree or after routing |
| Die area, partition | 1,098,300 um2 or less | 1,096,778 um2 (1018.08 x 1077.30 um, the outline of release 1.1) |
| Die area, top | 5,950,000 um2 or less | 5,911,596 um2 (4192.80 x 1409.94 um) |
| Partition cells | 16,000 (estimate) | 8,824 logic cells, 13,173 placed |
| Top cells of its own | 13,000 (estimate) | 4,748 logic cells, 13,280 placed (whole design 40,044 logic and 65,972 placed) |
| Static IR drop | 1.5% per level, 3% in all | partition 0.041%, top 0.683% |
| Coverage | 90% lines and branches | partition 100% / 99.5%, top 99.7% / 99.2% |
| Mutants | 85% caught, 70% in control | partition 27 of 30, top 30 of 30; control 20 of 20 at both |
| Enable mutants (`make enable-mutants`) | every new enable's mutants caught | not run on release 1.6's RTL; on release 1.4's (run enable-mutants-3 at da16088) 51 of 56 caught, 5 listed survivors (see Open items) |
| DRC and LVS, both levels | clean | clean (density rules not checked, see below) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide |
| Spare cells | about 2% of the logic, 14 clusters in the partition, 8 in the top | 14 and 8 clusters of 13 gates and a spare flop, fixed, inputs tied |
| Spare and revision pins under another net's Metal2 | none | 0 at both levels (`make spare-access`) |
| `REVISION` | 2 | read by every bench run |
| Hand-off views | every view read back by its consumer | not built for release 1.6 (`make handoff` was not run) |

The cell counts are about half of the requirements' estimates; nothing
was added to reach them (runs/first_synthesis.rst).

Against release 1.5 (release-13), from each run's sign-off and flat
timing (runs/release_1_6.rst):

| Figure | Release-13 | Release-17 |
| --- | --- | --- |
| Partition setup / hold (sign-off) | +0.251 / +0.073 ns | +0.235 / +0.034 ns |
| Partition workload power, clock power (sign-off) | 4.94, 1.79 mW | 4.97, 1.86 mW |
| Partition placed cells, cell area | 13,228, 257,810 um2 | 13,173, 257,902 um2 |
| Partition's own mean clk insertion, slow | 1.343 ns | 1.323 ns |
| Top setup / hold (sign-off) | +1.070 / +0.069 ns | +0.443 / +0.074 ns |
| Top workload power with partitions, clock power (sign-off) | 51.72, 2.40 mW | 52.89, 2.28 mW |
| Top placed cells, cell area | 12,415, 204,222 um2 | 13,280, 210,458 um2 |
| The top's own mean clk insertion, slow / typical / fast | 2.328 / 1.469 / 0.980 ns | 2.444 / 1.549 / 1.036 ns |
| Spread of all clk registers, slow | 0.296 ns | 0.753 ns |
| Flat setup / hold | +0.578 / +0.078 ns | +0.443 / +0.076 ns |
| Static IR drop, partition / top | 0.051% / 0.675% | 0.041% / 0.683% |

The top now places for routability and stands its FIFO macros against
the core's north edge, so that its repair after routing can route its
changes in the strip under them (doc/plan.rst, section Floorplan). It
spends 6,236 um2 more on cells, most of them repair buffers in that
strip, and its gated groups come in late.

## The 1K derivative: targets and results

Release 1.6's derivative is not signed off: its partition passes
sign-off (release-17: setup +0.044 ns, hold +0.039 ns, 5.36 mW), but its
top's repair after routing does not route (Open items). The table below is release 1.5's derivative, with release 1.5's
RTL (`REVISION` 1), which stays the derivative to use.

The derivative is built and signed off by the same `make signoff` as
release 1.4, from the same RTL with `RUDP_RETX_1K` defined in its design
descriptions (`designs/rudp_channel_1k.json`, `designs/rudp_sender_1k.json`),
on its own outline, derived pins and locked area goals (doc/plan.rst,
section The 1K derivative). It departs from the requirements in its
memories alone, which the first row states in place of claiming them.
Release 1.4 remains the product that meets those clauses. Every figure
is from release-13, which gave the same figures as release-12
(runs/release_1_5.rst).

| Target | Goal | Measured in release-13 |
| --- | --- | --- |
| Memories | the requirements: four 512 x 32 per channel in two 64-bit banks, 18 SRAMs | **not met, by design**: one 1,024 x 64 bank of two 1024 x 32 per channel, 10 SRAMs (8 of 1024 x 32, 2 of 512 x 32 for the intake FIFO, `make check-srams`) |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.177 ns (slow), hold +0.047 ns (fast) |
| Core clock, top | 8.333 ns, both modes, 5% OCV | setup +0.029 ns (slow), hold +0.086 ns (fast) |
| Core clock, flat across both levels | non-negative slack, func and shift, slow, typical and fast | setup +0.029 ns, hold +0.085 ns; at typical +1.551 / +0.158 ns |
| SRAM read path, each 1024 x 32 | at least 0.2 ns at the slow corner after routing (doc/plan.rst) | +0.600 and +0.663 ns (`make read-path`) |
| SRAM clock's lead over its capture registers | 0.6 to 0.9 ns at the slow corner | 0.760 and 0.821 ns |
| Clock balance, partitions against the top's own mean | 0.10 ns at slow, typical and fast | -0.026 to +0.032 ns (slow), -0.015 to +0.030 ns (typical), -0.005 to +0.035 ns (fast) |
| Clock spread, all `clk` registers | 0.40 ns at the slow corner | 0.320 ns |
| The top's own mean `clk` arrival | reported, not bound | 2.307 / 1.472 / 0.992 ns (release 1.4: 2.328 / 1.469 / 0.980 ns) |
| Pins of both levels | every pin as its derived assignment | 251 of 251 and 292 of 292 (`make check-pins`, `make check-pins-derived`) |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Workload power, partition | 6.9 mW or less | 5.45 mW by sign-off (release 1.4: 4.94 mW; the plan estimated 5.2 mW); **not met** with each SRAM access counted once: 10.12 mW (`make macro-power`) |
| Workload power, top with its partitions | 60.0 mW or less | 55.20 mW by sign-off (release 1.4: 51.72 mW; the plan estimated 52.8 mW); **not met** with each SRAM access counted once: 73.94 mW |
| Die area, partition | 1,020,000 um2 or less | 1,019,811 um2 (1018.08 x 1001.70 um) |
| Die area, top | 5,600,000 um2 or less | 5,594,621 um2 (4192.80 x 1334.34 um), 5.4% under release 1.4's |
| Cells | 16,000 and 13,000 (estimates) | partition 8,654 logic cells, 12,182 placed; top 4,760 logic cells, 12,614 placed |
| Static IR drop | 1.5% per level | partition 0.032%, top 0.580% |
| Coverage | 90% lines and branches | partition 100% / 99.5%, top 99.7% / 99.2% |
| Mutants | 85% caught, 70% in control | partition 93% (28 of 30), top 100%; every control mutant caught at both |
| Data and clock transition, `scan_en` | 1.0 and 0.23 ns | every pin within its limit (sign-off electrical); clock 0.181 ns (partition) and 0.191 ns (top), `scan_en` 0.477 and 0.542 ns at the slow corner |
| DRC and LVS, both levels | clean | clean (density rules not checked) |
| Spare and revision pins under another net's Metal2 | none | 0 at both levels |
| Hand-off views | 16 views under the derivative's names, each read back and checked against the signed-off one | 16 of 16 read back and equal to the signed-off files under the names put back (`make handoff-rudp_sender_1k`); both products' four GDS files stand in one library, and the manifest lists both (`make handoff` at b21f94d) |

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
| 1.6, not signed off | 4ee5d08: the acknowledgment rule after a core reset, `REVISION` 2, new layouts of both products | release-17 | `make -j2 signoff` at 4ee5d08 or later builds all four levels; release 1.4's levels pass sign-off, its clock balance check fails, and the derivative's top fails (Open items) |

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

- Release 1.4's clock balance between the levels (`clock-balance`, run
  release-17). The top's own mean `clk` arrival is 0.079 to 0.094 ns
  later than the hand-off's at the three corners (0.05 allowed), three
  partitions sit up to 0.161 ns behind it (0.10 allowed), and all `clk`
  registers spread over 0.753 ns at the slow corner (0.40 allowed). The
  top is now placed for routability, because with timing alone its
  repair after routing could not route its changes in the strip under
  the FIFO macros (release-14 and release-15). That placement spread 13
  gated groups of the intake, the register station and the ring node so
  far from any earlier net of the tree that the balance after routing
  left them 0.3 to 0.69 ns late. A balance that can build a new tap for
  such a group, or a placement that keeps the groups near their gates
  while it eases the strip, was not tried (runs/release_1_6.rst).
- The derivative's top (`layout-rudp_sender_1k`, run release-17). Its
  strip under the FIFO macros is as crowded as release 1.4's, and its
  repair after routing changes 400 to 800 cells a round there. The first
  two rounds routed after the rerouting of `flow/reroute.tcl`, the last
  three left 2,022, 54 and 3,456 violations, and the fix stage's first two rounds
  left 3,088 and 2,880 before the run was stopped; its sign-off was not
  run. The derivative already places for routability, and a trial with
  its macros against the core's edge did not finish its first detailed
  route in ten minutes. The chip that needs the smaller die has release
  1.5's derivative (run release-13, `REVISION` 1) until this is mended.
- Power counted once per SRAM access (`macro-power`, a `tool:` row).
  Sign-off's power check weights an SRAM state such as a write by the
  product of its pins' duty cycles, and the SRAM wrapper ties each port's
  enables to one net, so a write on 12% of the cycles is counted as if on
  1.4% (`make macro-power-probe` shows the timer doing so on one macro).
  `make macro-power` (`scripts/macro_power.py`) counts those states with
  each net as one variable, from sign-off's own activity and results,
  and stands in for sign-off's power check: on release-17 it gives 8.93
  mW for release 1.4's partition and 68.74 mW for its top with the
  partitions, against 6.9 and 60.0 mW, and on release-13 (release 1.5)
  10.12 and 73.94 mW for the derivative's. **Neither product meets its
  power goal by this count**; by sign-off's figure both do. The goals
  were set under release 1.2.1's sign-off figures, counted the same way,
  and that release was not counted again. The retransmit buffer's
  accesses follow the workload, so no layout setting closes the gap; a
  change of the channel's data path was not studied (runs/sram_power.rst).

Release 1.6 also leaves these:

- The partition's mutants: 27 of 30 caught (the bar is 26). The three
  survivors are `frag_valid_q` without its reset, which the top's reset
  hides because the distributor holds `frag_valid` low for longer than a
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
- `make handoff` and the enable mutants were not run on release 1.6.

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
- Its top's worst setup path leaves +0.029 ns at the slow corner
  (release 1.4's top: +1.070 ns). The top's strip is as tall as release
  1.4's, and its placement crowded the intake logic against the FIFO
  macros: global routing read 197% of the tracks at one spot until the
  derivative's top was placed for routability, and still 181% after. The
  post-route repair then took about 25 minutes in five rounds, and a fix
  stage after it had to mend slew and antenna misses that the last round
  left (runs/derivative_1_5.rst). Less room is left there for a
  metal-only change than in release 1.4.
- The fix stage ends clean after two rounds with a 5% repair margin. With
  the post-route repair's 25% it did not converge in five (release-11).
  A layout on which it ends with a miss left fails sign-off's electrical
  or antenna check.
- The derivative draws 3.48 mW more than release 1.4 by sign-off's
  figure (55.20 against 51.72 mW), against an estimate of 1.1 mW: its
  macros are enabled on twice the share of cycles, which sign-off's
  weighting counts four times (runs/sram_power.rst). Counted once per
  access the difference is 6.38 mW.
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
  release-17 the late gated groups moved it out of bounds (above).
- `ring_clk` is not balanced to a hand-off figure, and no check bounds
  its mean register arrival (0.723 ns at the slow corner in release-10,
  0.584 ns in release 1.3).
- The balance moves gates onto other nets of the top's tree after
  routing. Each move changes the clock net of a gated group, which is
  proved by sign-off's equivalence and timed by sign-off, but has no test
  of its own.
- Gate cloning is built but clones only gates whose enable has under
  1.5 ns of slack after placement; in releases 1.3 and 1.4 none had, so each level keeps the gates that synthesis made. Cloning every gate cost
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
  the top's +0.074 ns (release-17). The derivative's partition keeps
  +0.044 ns of setup.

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
figures are to be kept, `make docs-update RUN_NAME=release-10` generates
them again from that build and writes them into `doc/` with the run's
name in each. Without a name it stops and writes nothing. The committed
documents carry release-10's figures: release 1.6 is not signed off, and
its hand-off views were not built.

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
