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

**Release 1.6, signed off.** Release 1.6 mends the acknowledgment rule
after a core reset in both products: until software writes `SESSION`, a
channel drops every acknowledgment and counts it in ACK_DROPPED, where it
used to apply acknowledgments of session 0, the register's reset value
(doc/interface.rst, sections Core reset alone and Revisions). `REVISION`
reads 2. The mend is made in metal on release 1.5's routed levels. Each
channel takes a spare flop, two ORs, an AND and a buffer, each top moves
two revision bits, and every cell, pin, clock tree and supply strap
stays where release 1.5 has it (doc/plan.rst, section The session mend
in metal; eco/README.rst). One `make -j2 signoff` of commit ae04578 from
a clean clone and an empty build folder (run release-24, 43 min) built
release 1.5's four levels, made the change on each and gave SIGNOFF PASS
for the four changed levels, `rudp_channel_eco`, `rudp_sender_eco`,
`rudp_channel_1k_eco` and `rudp_sender_1k_eco`. Every project check of
that run passed on them for both products, the clock balance among them
(runs/release_1_6.rst). `make handoff` on the same build handed off both
products from the changed levels and read every view back, and `make
signoff-base` on the same build signed off the four base levels, each
with release-13's figures by sign-off's record check. Both products meet
their power goals by sign-off's figure but not when each SRAM access is
counted once (Open items, runs/sram_power.rst). Every figure below is
from release-24 unless its row names another run.

**Release 1.5, signed off.** One `make -j2 signoff` of commit 521537d
(run release-13, 51 min) built and signed off release 1.4's two levels
unchanged and the 1K derivative's, and every project check passed; `make
handoff` at b21f94d handed off both products (runs/release_1_5.rst).
Release 1.5's routed levels are release 1.6's base layers.

**Release 1.4, signed off.** One `make signoff` of commit 32af997 (run
release-10) signed off both of its levels, and every project check
passed. Release 1.4 made the pins of both levels a fixed assignment
(`constraints/*.pins`, `make check-pins`), balanced the clock between the
levels and through the top's clock gates after routing (`make
clock-balance`), and added the bench case that holds a resend over a
turn of the timeout wheel (runs/release_1_4.rst).

## Targets and results

Release 1.4's product, the 18-SRAM block, after release 1.6's change.

| Target | Goal | Measured in release-24 |
| --- | --- | --- |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.251 ns (slow), hold +0.073 ns (fast) |
| Core clock, top | 8.333 ns, both modes, 5% OCV | setup +1.070 ns (slow), hold +0.069 ns (fast) |
| Core clock, flat across both levels | non-negative slack, func and shift, slow, typical and fast | setup +0.578 ns, hold +0.078 ns; at typical +1.627 / +0.132 ns |
| Every planned bus, flat | non-negative slack | worst +2.987 ns setup (fragment bus), +0.164 ns hold (register bus out), `doc/bus_plan.rst`; longest segment 1.92 mm |
| Clock balance, partitions against the top's own mean | 0.10 ns at slow, typical and fast | -0.043 to +0.000 ns (slow), -0.052 to -0.025 ns (typical), -0.046 to -0.010 ns (fast) |
| Clock spread, all `clk` registers | 0.40 ns at the slow corner | 0.296 ns |
| The top's own mean `clk` arrival | within 0.05 ns of release 1.3's 2.365 / 1.459 / 0.942 ns | 2.328 / 1.469 / 0.980 ns (-0.037 / +0.010 / +0.038 ns) |
| Pins of both levels | every pin as assigned | 251 of 251 (partition) and 292 of 292 (top), none moved (`make check-pins`, sign-off's frozen pins) |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Short and unbalanced fragments | computed ceiling 35.6 / 82.8 / 99.2 / 33.3 % | 35.5 / 82.4 / 100 / 33.4 % |
| Workload power, partition | 6.9 mW or less | 4.94 mW by sign-off; **not met** with each SRAM access counted once: 8.89 mW (`make macro-power-eco`) |
| Workload power, top with its partitions | 60.0 mW or less | 51.72 mW by sign-off; **not met** with each SRAM access counted once: 67.56 mW |
| Data transition | 1.0 ns in every mode | every pin within its limit at every corner (sign-off electrical) |
| Clock path transition | 0.23 ns in every mode (doc/plan.rst, section Transition limits) | 0.198 ns (partition) and 0.200 ns (top) at the slow corner |
| `scan_en` transition in shift | 1.0 ns, sized for about 0.6 ns | 0.479 ns (partition) and 0.489 ns (top) at the slow corner, on the routed layout with sign-off's extraction |
| Clock gates | no enable short of its gate's lead | 194 gates in the partition and 47 in the top, none flagged after the tree or after routing |
| Die area, partition | 1,098,300 um2 or less | 1,096,778 um2 (1018.08 x 1077.30 um, the outline of release 1.1) |
| Die area, top | 5,950,000 um2 or less | 5,911,596 um2 (4192.80 x 1409.94 um) |
| Partition cells | 16,000 (estimate) | 8,763 logic cells, 13,228 placed |
| Top cells of its own | 13,000 (estimate) | 4,784 logic cells, 12,415 placed (whole design 39,836 logic and 65,327 placed) |
| Static IR drop | 1.5% per level, 3% in all | partition 0.051%, top 0.675% |
| Coverage | 90% lines and branches | partition 100% / 99.5%, top 99.7% / 99.2% |
| Mutants | 85% caught, 70% in control | partition 28 of 30, top 30 of 30; control 20 of 20 at both |
| Enable mutants (`make enable-mutants`) | every new enable's mutants caught | 51 of 56 caught on release 1.6's RTL (run enable-mutants-4), 5 listed survivors (see Open items) |
| DRC and LVS, both levels | clean | clean (density rules not checked, see below) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide |
| Spare cells | about 2% of the logic, 14 clusters in the partition, 8 in the top | 14 and 8 clusters of 13 gates and a spare flop, fixed, inputs tied; release 1.6 uses 5 cells of 2 clusters in each partition |
| Spare and revision pins under another net's Metal2 | none | 0 at both levels, the 5 cells in use left out (`make spare-access`) |
| `REVISION` | 2 | read by every bench run on the changed sources |
| Hand-off views | every view read back by its consumer | 16 files of release 1.4's product, all read back (`make handoff`) |

The cell counts are about half of the requirements' estimates; nothing
was added to reach them (runs/first_synthesis.rst). Placed cells count
the base, since the change adds none.

The change against release 1.5 (release-13), per level, from each run's
sign-off (runs/release_1_6.rst):

| Figure | Partition | Top |
| --- | --- | --- |
| Cells added, removed, moved or resized | 0 | 0 |
| Spare cells taken into use | 5 (flop, two ORs, AND, buffer) | 0 (two revision bits move between their tie cells) |
| Nets rerouted | 12 | 4 |
| Setup / hold slack, release-13 | +0.251 / +0.073 ns | +1.070 / +0.069 ns |
| Setup / hold slack, release-24 | +0.251 / +0.073 ns | +1.070 / +0.069 ns |
| Workload power, release-13 / release-24 | 4.9377 / 4.9387 mW | 51.716 / 51.720 mW |
| Wire length, release-13 / release-24 | 1,000,210 / 1,001,340 um | 2,062,490 / 2,062,970 um |

## The 1K derivative: targets and results

The derivative is built and signed off by the same `make signoff` as
release 1.4, from the same RTL with `RUDP_RETX_1K` defined in its design
descriptions (`designs/rudp_channel_1k.json`, `designs/rudp_sender_1k.json`),
on its own outline, derived pins and locked area goals (doc/plan.rst,
section The 1K derivative), and takes the same change in metal. It
departs from the requirements in its memories alone, which the first row
states in place of claiming them. Release 1.4 remains the product that
meets those clauses.

| Target | Goal | Measured in release-24 |
| --- | --- | --- |
| Memories | the requirements: four 512 x 32 per channel in two 64-bit banks, 18 SRAMs | **not met, by design**: one 1,024 x 64 bank of two 1024 x 32 per channel, 10 SRAMs (8 of 1024 x 32, 2 of 512 x 32 for the intake FIFO, `make check-srams`) |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.177 ns (slow), hold +0.047 ns (fast) |
| Core clock, top | 8.333 ns, both modes, 5% OCV | setup +0.029 ns (slow), hold +0.086 ns (fast) |
| Core clock, flat across both levels | non-negative slack, func and shift, slow, typical and fast | setup +0.029 ns, hold +0.085 ns; at typical +1.551 / +0.158 ns |
| SRAM read path, each 1024 x 32 | at least 0.2 ns at the slow corner after routing (doc/plan.rst) | +0.600 and +0.663 ns (`make read-path`) |
| SRAM clock's lead over its capture registers | 0.6 to 0.9 ns at the slow corner | 0.760 and 0.821 ns |
| Clock balance, partitions against the top's own mean | 0.10 ns at slow, typical and fast | -0.026 to +0.032 ns (slow), -0.014 to +0.030 ns (typical), -0.005 to +0.036 ns (fast) |
| Clock spread, all `clk` registers | 0.40 ns at the slow corner | 0.320 ns |
| The top's own mean `clk` arrival | reported, not bound | 2.307 / 1.472 / 0.992 ns (release 1.4: 2.328 / 1.469 / 0.980 ns) |
| Pins of both levels | every pin as its derived assignment | 251 of 251 and 292 of 292 (`make check-pins`, `make check-pins-derived`) |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Workload power, partition | 6.9 mW or less | 5.45 mW by sign-off (release 1.4: 4.94 mW; the plan estimated 5.2 mW); **not met** with each SRAM access counted once: 10.12 mW (`make macro-power-eco`) |
| Workload power, top with its partitions | 60.0 mW or less | 55.20 mW by sign-off (release 1.4: 51.72 mW; the plan estimated 52.8 mW); **not met** with each SRAM access counted once: 73.94 mW |
| Die area, partition | 1,020,000 um2 or less | 1,019,811 um2 (1018.08 x 1001.70 um) |
| Die area, top | 5,600,000 um2 or less | 5,594,621 um2 (4192.80 x 1334.34 um), 5.4% under release 1.4's |
| Cells | 16,000 and 13,000 (estimates) | partition 8,654 logic cells, 12,182 placed; top 4,760 logic cells, 12,614 placed |
| Static IR drop | 1.5% per level | partition 0.032%, top 0.580% |
| Coverage | 90% lines and branches | partition 100% / 99.5%, top 99.7% / 99.2% |
| Mutants | 85% caught, 70% in control | partition 93% (28 of 30), top 100%; every control mutant caught at both |
| Data and clock transition, `scan_en` | 1.0 and 0.23 ns | every pin within its limit (sign-off electrical); clock 0.181 ns (partition) and 0.191 ns (top), `scan_en` 0.478 and 0.542 ns at the slow corner |
| DRC and LVS, both levels | clean | clean (density rules not checked) |
| Spare and revision pins under another net's Metal2 | none | 0 at both levels |
| Spare cells in use | | 5 cells of 2 clusters in each partition, none at the top |
| Hand-off views | 16 views under the derivative's names, each read back and checked against the signed-off one | 16 of 16 read back and equal to the signed-off files under the names put back; both products' four GDS files stand in one library, and the manifest lists both (`make handoff`) |

## Releases

| Release | Commit | Run | Rebuilt by |
| --- | --- | --- | --- |
| 1.0 | 3f82667 (documents e6bed1f) | release-2 | `make signoff` at its commit (see below) |
| 1.1 | 8b30789 (`make handoff` at 86e1371, which changes only the hand-off's model check) | release-4 | `make signoff` at its commit, `make handoff` at 86e1371 |
| 1.2 | 7761e10 | release-5 | `make signoff` at 7761e10 to 23b3679 (see below) |
| 1.2.1 | 7761e10, metal-only change of 1.2 | release-5 | `make signoff` at 7761e10 to 23b3679, which builds 1.2 and then the change; `make handoff` there hands off 1.2.1 |
| 1.3 | 8adab86 | release-8 | `make signoff` at 8adab86, `make handoff` (from 6bd1c55 on, the clock balance check fails it) |
| 1.4 | 32af997 | release-10 | `make signoff` at 32af997 to 1c0e20d; `make handoff` at da16088 to 1c0e20d (run at 4addfd9) |
| 1.5 | 521537d: release 1.4's design unchanged, and the 1K derivative | release-13 (release-12 at bcfef0e signed off the same figures, with the derivative's SRAM cells named as the 512 x 32's) | `make -j2 signoff` at 521537d to 1c0e20d, which builds and signs off all four levels; `make handoff` at b21f94d to 1c0e20d hands off both products; from ae04578 on, `make signoff` builds its levels as release 1.6's base, and `make signoff-base` signs them off (on release-24's build at 5fa23e8, every level equal to release-13 by sign-off's record check) |
| 1.6 | ae04578: the acknowledgment rule after a core reset and `REVISION` 2, in metal on release 1.5's routed levels of both products | release-24 | `make -j2 signoff` at ae04578 or later, which builds release 1.5's four levels and the changed levels and signs off the changed ones; `make handoff` there hands off both products |

Releases 1.2 and 1.2.1 are rebuilt together from any commit between
7761e10 and 23b3679, where `make signoff` builds release 1.2 from the
sources and release 1.2.1 from its patch and edit in `eco/` on release
1.2's routed top. From release 1.3 on, that change is in the RTL and its
files have left the head (eco/README.rst), so the head no longer builds
either. At those commits sign-off's `lock` check now fails, because the
locked limits have since gained the data transition limit and the power
goals, which release 1.2 was not built to; the rest was not run again
here.

Release 1.0 is rebuilt from its own commit with the same `make signoff`.
Its `signoff/rudp_sender.limits.toml` holds the earlier goal of
6,679,000 um2, which its outline of 6,678,815 um2 meets. That file is
no longer the locked copy, so at that commit sign-off's `lock` check
fails on it; this was not run again here.

## Open items

`signoff/pending` lists one open item, for both products:

- Power counted once per SRAM access (`macro-power`, a `tool:` row).
  Sign-off's power check weights an SRAM state such as a write by the
  product of its pins' duty cycles, and the SRAM wrapper ties each port's
  enables to one net, so a write on 12% of the cycles is counted as if on
  1.4% (`make macro-power-probe` shows the timer doing so on one macro).
  `make macro-power` (`scripts/macro_power.py`) counts those states with
  each net as one variable, from sign-off's own activity and results,
  and stands in for sign-off's power check: on release-24's changed
  levels (`make macro-power-eco`) it gives 8.89 mW for release 1.4's
  partition and 10.12 mW for the derivative's, against 6.9 mW, and 67.56
  and 73.94 mW for the tops with their partitions, against 60.0 mW,
  release 1.5's figures. **Neither product meets its power goal by this
  count**; by sign-off's figure both do. The goals were set under
  release 1.2.1's sign-off figures, counted the same way, and that
  release was not counted again. The retransmit buffer's accesses follow
  the workload, so no layout setting closes the gap; a change of the
  channel's data path was not studied (runs/sram_power.rst). Sign-off
  1.6d, tried again in release-24, weighted the states the same way.

These were not checked, or hold with a caveat.

Release 1.6's change, in both products:

- The flag is a spare flop used as a plain register, with its scan input
  and enable tied low, so it is on no scan chain. In test `test_mode`
  holds the resets off and the flag's state is unknown, so the AND takes
  the flag or `test_mode` and passes `ack_valid_q` there, which keeps
  the window's apply logic as testable as in release 1.5. The flag, its
  OR and its buffer, and the flag's input of the bypass OR, are not
  covered by scan. The scan shift check and the spare-pin check read the
  edit's list of spare cells in use and count them apart.
- Each partition's timing view takes its register latency with the
  constraints' `sg13g2_buf_4` on its clock port, while the tops drive
  that pin from a balance buffer of up to `sg13g2_buf_16`. Release 1.5's
  trees were balanced that way and meet the bounds; on a new layout of
  the derivative it left the partitions up to 0.1 ns early
  (runs/release_1_6.rst). The view script belongs to the frozen flow and
  changes with the next base.
- The bench marks `SESSION` as written when the ring's answer returns,
  later than the core takes the write, so an acknowledgment in between
  would be judged wrongly; no run sends one there.
- No bench run sends a ring frame in the first `ring_clk` cycle in which
  the node takes frames after a ring reset (the interface specification,
  section Ring reset alone). Only the assertion self-test's node model
  (`tests/cases/assertions/`) and a trial on the node's RTL cover it.
- The partition's mutants: 28 of 30 caught in release-24 (the bar is
  26). The survivors seen in the draws so far are `frag_valid_q` without
  its reset, which the top's reset hides because the distributor holds
  `frag_valid` low for longer than a cycle; the test enable of a
  retransmit bank's capture gate inverted, which only scan shift shows;
  and the header builder's `in_payload` stuck at 1 in `final_word`,
  which no run tells apart. None has a test yet. The flag drew no
  mutant; three hand-made faults of it fail the `resets` run
  (tb/README.rst, on the changed sources).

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
  phase catches the `armed` fault of release 1.3 (run enable-mutants-4,
  on release 1.6's RTL, which the changed sources hold).
- The `armed` case tries one channel, one wheel phase and one stall of
  576 cycles (36 ticks of 16). Its window for the next copy after the
  stall (29 to 56 cycles after the resend's last word) allows 8 cycles
  for the pick, a figure of the bench, not of the specification.
- Release 1.6's change took spare cells of two clusters in each
  partition and the revision cells of the tops. The other clusters have
  not been used by an edit.
- All spare flops are on `clk`. A change that needs a `ring_clk` register
  has no spare for it.
- The top's own mean `clk` arrival is held to release 1.3's by aiming
  the gated groups, not by the tree: the tree builder's own mean moved by
  up to 0.17 ns between close builds (runs/clock_balance_1_4.rst). A
  tree scales from the fast corner to the slow one by 2.37 to 2.51 and
  balance buffers by about 2.4, so release-24 sits 0.037 ns under the
  slow figure and 0.038 ns over the fast one, with 0.05 ns allowed. A
  tree that scales further from release 1.3's could fail one corner.
- The partitions come out 0.001 to 0.052 ns early against the top's own
  mean at every corner in release-24, all on the same side. The cause of
  that bias was not traced.
- `ring_clk` is not balanced to a hand-off figure. Its mean register
  arrival moved from 0.584 to 0.723 ns at the slow corner against
  release 1.3 (doc/integration.rst), and no check bounds it.
- The balance moves gates onto other nets of the top's tree after
  routing. Each move changes the clock net of a gated group, which is
  proved by sign-off's equivalence and timed by sign-off, but has no test
  of its own.
- Gate cloning is built but clones only gates whose enable has under
  1.5 ns of slack after placement; in releases 1.3 and 1.4 none had, so each level keeps the gates that synthesis made. Cloning every gate cost
  the partition 0.87 mW in a trial.
- The antenna fix by changing layers, in the metal-only stage, has no
  test of its own; release 1.6's changed nets ended without an antenna
  violation.
- The top's Liberty model reads `rst_n`, `ring_rst_n` and, in shift,
  `scan_en` looser than its netlist does, because the SDC bounds them
  with `-ignore_clock_latency` (runs/handoff_views.rst,
  runs/release_1_1.rst).
- The sign-off compares some of the partition's points with the RTL by
  random simulation rather than a proof (3 of the partition's 8,521 compare points in release-24, bits of the answer register `u_regs.reg_rdata`).
- The partition's worst hold slack at its own sign-off is +0.073 ns, and
  the top's +0.069 ns.

## Hand-off

`make handoff` writes `build/handoff/` from the changed levels of both
products (`build/LEVEL_eco`): GDS of the top (partitions and SRAMs merged) and of the partition,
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
documents in `build/docs/eco/` and leaves `doc/` as it is. After a run
whose figures are to be kept, `make docs-update-eco RUN_NAME=release-24`
generates them again from the changed levels of that build and writes
them into `doc/` with the run's name in each. Without a name it stops and
writes nothing.

## Documents

- `doc/interface.rst`: the specification of ports, formats, registers and rules.
- `doc/plan.rst`: structure, clocks, floorplan, long buses, power recovery, transition limits, power and budgets.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `doc/protocol_models.rst`: the two Murphi models of the window and the messages.
- `tb/README.rst` and `tb/assertions/README.rst`: the testbench and the interface assertions.
- `doc/bus_plan.rst`: length, layers, repeaters, stations and flat slack of every long bus.
- `doc/budgets.rst`: the partition's port budgets and their slack at the boundary.
- `eco/README.rst`: how a metal-only change is made on a base release, and release 1.6's.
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
| `.ci/run` | the landing checks (the test command): sign-off's lock, design, bench, coverage and mutants at all four changed levels on the patched sources, and its lock, design and bench at the four base levels, both products' partitions through placement and their equivalence, the early sign-off of all four levels, the SRAM counts, the floorplan and scan targets, the own checks' bad cases (the metal-only stage's and the enable mutants' among them), and the interface assertions |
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
| `make macro-power`, `make macro-power-selftest`, `make macro-power-probe` | each base level's power with every SRAM access counted once, from its sign-off run, against its goal (fails while both products are over, signoff/pending; `make macro-power-eco` on the changed levels); its cases; the timer's weighting of tied enables on one macro |
| `make sram-gds`, `make check-sram-gds` | the kit's SRAM layouts with the project's cell names in `build/srams/`, and the check that they stand in one library while the kit's own files do not |
| `make signoff` | the four base levels to GDS, the metal-only change of each (`make eco`), sign-off of each changed partition and top of both products, the project's own checks on the changed levels, the power report and the generated documents in `build/docs/eco/` (`make -j2 signoff` lays out the derivative beside release 1.4's sign-off) |
| `make signoff-base` | sign-off of the four base levels, outside `make signoff` |
| `make docs-update-eco RUN_NAME=NAME` | the port budgets and the bus plan generated from the changed levels of the build and written into `doc/` under the run's name (`make docs-update` the same from the base levels) |
| `make handoff` | the hand-off views of release 1.4's product and of the 1K derivative (its cells renamed) from the changed levels in `build/handoff/`, each read back, with a manifest |
| `make eco`, `make eco-LEVEL`, `make checks-eco`, `make macro-power-eco`, `make pictures-eco` | the metal-only change of every level or of one, from its patch, edits and configurations (eco/README.rst); the project's checks, the SRAM power count and the pictures of the changed levels |
| `make model` | the protocol models (outside CI) |

`build/` is a link to a folder outside the repository, or a plain folder
that make creates; nothing in it is committed.
