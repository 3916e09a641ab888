# Banchory-RUDP

Banchory-RUDP is the four-channel reliable UDP readout sender of a
detector front-end chip, in IHP SG13G2 at 120 MHz. It takes event
fragments from the aggregator on a 64-bit stream, cuts them into UDP
datagrams with a 32-bit sequence number, sends them on four 32-bit link
MAC streams, and keeps each datagram in a retransmit buffer until the DAQ
farm acknowledges it. One channel partition (`rudp_channel`, four SRAMs)
is laid out once and placed four times under the top (`rudp_sender`, two
SRAMs for the intake FIFO, the distributor, the acknowledgment receiver
and the register ring node).

![Top level, routed: four partitions in a row along the south edge, the top's strip above them](runs/rudp_sender.png)

**Release 1.3, signed off.** One `make signoff` of commit 8adab86 from
a clean clone and an empty build folder (run release-8, 27 min)
built both levels to GDS and gave SIGNOFF PASS for `rudp_channel` and for
`rudp_sender`. Every project check of that run passed: flat timing in
both modes at the slow, typical and fast corners, the bus plan, the scan
shift through every chain, the four-state check after reset, the
TopMetal2 spacing, the clock slew, the `scan_en` slew, the clock gate
report, the power feed points, the placed-design check, the spare-pin
access and the acknowledgment latency at all four channels. `make
handoff` then built and read back every view of release 1.3. Every
figure below comes from release-8 (runs/release_1_3.rst) unless its
table names another run.

Release 1.3 is a base-layer release that spends its masks on power. It
behaves exactly as release 1.2.1, whose reserved-flag check is now in the
RTL, and `REVISION` reads 1 (doc/interface.rst, section Revisions).
Register enables, turned into clock gates by synthesis, take the
partition's workload power from 9.00 to 4.93 mW and the top's
with its partitions from 70.25 to 51.40 mW (runs/power_analysis.rst,
doc/plan.rst, section Power recovery). Both levels now set transition
limits on data and clock paths, the routing keeps every spare and
revision pin free of other nets' Metal2, and flat timing also runs at
the typical corner.

## Targets and results

| Target | Goal | Measured in release-8 |
| --- | --- | --- |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.260 ns (slow), hold +0.070 ns (fast) |
| Core clock, top | 8.333 ns, both modes, 5% OCV | setup +0.904 ns (slow), hold +0.077 ns (fast) |
| Core clock, flat across both levels | non-negative slack, func and shift, slow, typical and fast | setup +0.578 ns, hold +0.077 ns; at typical +1.560 / +0.177 ns |
| Every planned bus, flat | non-negative slack | worst +3.487 ns setup (register bus back), +0.182 ns hold (register bus out), `doc/bus_plan.rst`; longest segment 1.92 mm |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Short and unbalanced fragments | computed ceiling 35.6 / 82.8 / 99.2 / 33.3 % | 35.5 / 82.4 / 100 / 33.4 % |
| Workload power, partition | 6.9 mW or less | 4.93 mW (9.00 in release-5) |
| Workload power, top with its partitions | 60.0 mW or less | 51.40 mW (70.25 in release-5) |
| Data transition | 1.0 ns in every mode | every pin within its limit at every corner; closest at the top 0.884 ns at the slow corner (sign-off electrical) |
| Clock path transition | 0.23 ns in every mode (doc/plan.rst, section Transition limits) | 0.201 ns (partition) and 0.215 ns (top) at the slow corner; register clock pins 125 and 132 ps at typical, against sign-off's 150 ps |
| `scan_en` transition in shift | 1.0 ns, sized for about 0.6 ns | 0.479 ns (partition) and 0.494 ns (top) at the slow corner, on the routed layout with sign-off's extraction |
| Clock gates | no enable short of its gate's lead | 194 gates in the partition and 47 in the top, none flagged after the tree or after routing; least enable slack +0.306 ns (the MAC output gate, lead 0.385 ns) |
| Clock balance between the levels | about 0.1 ns (release 1.2's plan) | partitions' mean within 0.16 ns of the top's own at the slow corner, `u_channel1` earliest (0.035 ns in release-5; see Open items) |
| Die area, partition | 1,098,300 um2 or less | 1,096,778 um2 (1018.08 x 1077.30 um, the outline of release 1.1) |
| Die area, top | 5,950,000 um2 or less | 5,911,596 um2 (4192.80 x 1409.94 um) |
| Partition cells | 16,000 (estimate) | 8,763 logic cells, 13,204 placed |
| Top cells of its own | 13,000 (estimate) | 4,750 logic cells, 12,459 placed (whole design 39,802 logic and 65,275 placed) |
| Static IR drop | 1.5% per level, 3% in all | partition 0.051%, top 0.663% |
| Coverage | 90% lines and branches | partition 100% / 99.5%, top 99.7% / 99.2% |
| Mutants | 85% caught, 70% in control | partition 28 of 30, top 30 of 30; control 20 of 20 at both |
| Enable mutants (`make enable-mutants`, run enable-mutants-1) | every new enable's mutants caught | 50 of 56 caught, 6 listed survivors (see Open items) |
| DRC and LVS, both levels | clean | clean (density rules not checked, see below) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide |
| Spare cells | about 2% of the logic, 14 clusters in the partition, 8 in the top | 14 and 8 clusters of 13 gates and a spare flop, fixed, inputs tied |
| Spare and revision pins under another net's Metal2 | none | 0 at both levels (`make spare-access`; release-5 had 174 pins in the partition and 81 in the top) |
| `REVISION` | 1 | read by every bench run |
| Hand-off views | every view read back by its consumer | 16 files of release 1.3, all read back (`make handoff`) |

The cell counts are about half of the requirements' estimates; nothing
was added to reach them (runs/first_synthesis.rst).

Against release 1.2 (release-5), per level, from each run's sign-off and
`make power-report` (runs/release_1_3.rst). The partition, one of four:

| Figure | Release-5 | Release-8 |
| --- | --- | --- |
| Workload power (sign-off) | 9.00 mW | 4.93 mW |
| Registers | 4.04 mW (2,391) | 1.47 mW (2,413) |
| Clock buffers | 2.12 mW (472) | 1.36 mW (482) |
| Clock gates | 0.18 mW (79) | 0.43 mW (194) |
| SRAMs | 1.25 mW (4) | 0.76 mW (4) |
| Other cells | 1.41 mW (8,139) | 0.92 mW (8,790) |
| Gated flops | 1,803 of 2,391 | 2,331 of 2,413 |
| Ungated flops | 588, 3.14 mW | 82, 0.41 mW |
| Clock power (sign-off) | 2.31 mW | 1.79 mW |
| Mean clk insertion, slow | 1.353 ns | 1.258 ns |
| Mean clk insertion, typical / fast | 0.840 / 0.545 ns | 0.778 / 0.508 ns |
| Synthesized cells | 8,785 | 9,001 |
| Cell area | 250,779 um2 | 257,605 um2 |
| Die area | 1,096,778 um2 | 1,096,778 um2 |
| Setup / hold slack (sign-off) | +0.180 / +0.054 ns | +0.260 / +0.070 ns |
| Static IR drop | 0.065% | 0.051% |

The top (its own cells; the power row includes the four partitions):

| Figure | Release-5 | Release-8 |
| --- | --- | --- |
| Workload power (sign-off) | 70.25 mW | 51.40 mW |
| Registers | 7.70 mW (1,760) | 5.41 mW (1,760) |
| Clock buffers | 2.83 mW (366) | 1.91 mW (351) |
| Clock gates | 0.07 mW (29) | 0.11 mW (47) |
| SRAMs | 19.08 mW (2) | 19.09 mW (2) |
| Other cells | 4.59 mW (8,076) | 5.13 mW (8,502) |
| Gated flops | 1,123 of 1,613 | 1,504 of 1,613 |
| Ungated flops | 637, 3.18 mW | 256, 0.68 mW |
| Clock power (sign-off) | 2.93 mW | 2.04 mW |
| Mean clk insertion, slow | 2.376 ns | 2.365 ns |
| Mean clk insertion, typical / fast | 1.467 / 0.950 ns | 1.459 / 0.942 ns |
| Synthesized cells | 4,896 | 4,907 |
| Cell area | 199,038 um2 | 203,643 um2 |
| Die area | 5,911,596 um2 | 5,911,596 um2 |
| Setup / hold slack (sign-off) | +0.512 / +0.095 ns | +0.904 / +0.077 ns |
| Static IR drop | 0.751% | 0.663% |

## Releases

| Release | Commit | Run | Rebuilt by |
| --- | --- | --- | --- |
| 1.0 | 3f82667 (documents e6bed1f) | release-2 | `make signoff` at its commit (see below) |
| 1.1 | 8b30789 (`make handoff` at 86e1371, which changes only the hand-off's model check) | release-4 | `make signoff` at its commit, `make handoff` at 86e1371 |
| 1.2 | 7761e10 | release-5 | `make signoff` at 7761e10 to 23b3679 (see below) |
| 1.2.1 | 7761e10, metal-only change of 1.2 | release-5 | `make signoff` at 7761e10 to 23b3679, which builds 1.2 and then the change; `make handoff` there hands off 1.2.1 |
| 1.3 | 8adab86 | release-8 | `make signoff` at 8adab86 or later; `make handoff` |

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

`signoff/pending` lists no open item. These were not checked, or hold
with a caveat:

- The kit's density rules were not checked at either level. Metal fill
  is added when the chip is assembled, not in this block, so the block
  is handed over without fill (doc/integration.rst).
- No bench run raises `test_mode` or switches `scan_en`. A clock gate's
  test enable is set aside in sign-off's mutants and caught by the scan
  shift check on the netlist (runs/signoff_rudp_sender.rst). Capture at
  the functional clock rate is not timed; shift mode times capture at
  the 25 MHz shift clock.
- Six of the 56 enable mutants survive the locked testbench and are
  listed in `tests/cases/enable_mutants/pending`. Five cannot be seen at
  the top's ports: the partition's answer register loaded without its
  clear or its reset term, and three counters whose enables lose a reset
  term that their asynchronous reset makes redundant. One is a real
  fault that no bench run reaches: the window's `armed` vector without
  the wheel tick in its enable would send a timed-out slot twice if its
  resend waited a whole turn of the timeout wheel.
- No metal-only change has yet run on a base routed with the spare pins
  kept clear, so the access that `make spare-access` shows is not yet
  proved by an edit.
- All spare flops are on `clk`. A change that needs a `ring_clk` register
  has no spare for it.
- The mean `clk` insertion delay follows the tree builder's choice of
  trunk, which changed by up to 0.15 ns between closely related builds
  (runs/clock_gating.rst). Release 1.3 reads 1.258 ns in the partition and 2.365 ns at the top at the slow corner (1.353 and 2.376 ns in release-5); it is
  reported per level, not bounded.
- Gate cloning is built but clones only gates whose enable has under
  1.5 ns of slack after placement; in release 1.3 none had, so each level keeps the gates that synthesis made. Cloning every gate cost
  the partition 0.87 mW in a trial.
- The antenna fix by changing layers, in the metal-only stage, was never
  exercised.
- The top's Liberty model reads `rst_n`, `ring_rst_n` and, in shift,
  `scan_en` looser than its netlist does, because the SDC bounds them
  with `-ignore_clock_latency` (runs/handoff_views.rst,
  runs/release_1_1.rst).
- The sign-off compares some of the partition's points with the RTL by
  random simulation rather than a proof (3 of the partition's 8,518 points in release-8, bits of the answer register `u_regs.reg_rdata`).
- The partition's worst hold slack at its own sign-off is +0.070 ns.
- The clock balance between the levels slipped: the four partitions'
  registers average 2.387, 2.206, 2.258 and 2.251 ns at the slow corner
  against the top's own 2.365 ns, so `u_channel1` comes in 0.16 ns early,
  and all `clk` registers spread over 0.507 ns (0.353 ns in release-5).
  Flat timing passes in both modes at every corner, and sign-off's port
  skew check passes, but the cause of `u_channel1`'s offset was not traced
  (doc/integration.rst, section Clocks).

## Hand-off

`make handoff` writes `build/handoff/` from the final layouts of release
1.3: GDS of the top (partitions and SRAMs merged) and of the partition,
the flat netlist, LEF and Liberty (slow, typical, fast) of both levels,
their SPEF, and standalone SDC files of the top for `func` and `shift`
with both transition limits, with a manifest that names the commit and
how each view was read back. `doc/integration.rst` describes them for
the chip integrator, `doc/budgets.rst` gives the partition's port
budgets and `doc/bus_plan.rst` the bus plan.

The tables in the budgets and the bus plan are generated from the final
layouts and the flat timing. `make signoff` fills copies of both
documents in `build/docs/` and leaves `doc/` as it is. After a run whose
figures are to be kept, `make docs-update RUN_NAME=release-8` generates
them again from that build and writes them into `doc/` with the run's
name in each. Without a name it stops and writes nothing.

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
| `.ci/run` | the landing checks (the test command): sign-off's lock, design, bench, coverage and mutants at both levels, the partition's flow through placement, equivalence, the early sign-off of both levels, the floorplan and scan targets, the own checks' bad cases (the metal-only stage's and the enable mutants' among them), and the interface assertions |
| `make bench` | every testbench run in the simulator |
| `make assertions` | the interface assertion runs and the acknowledgment latency |
| `make place-rudp_channel` | the partition through placement |
| `make trial-rudp_channel`, `make trial-rudp_sender` | a level through global routing, with the slack of the paths that decide its floorplan |
| `make layout` | both levels of release 1.3 to GDS |
| `make clock-gates` | each clock gate's registers, enable slack, lead and skew at both levels after the tree and after routing, failing on a gate whose enable slack is negative with the tree's clocks (runs/clock_gating.rst) |
| `make spare-access` | other nets' Metal2 over the spare and revision pins of both routed levels (runs/spare_access.rst) |
| `make enable-mutants` | the hand-written mutants of the clock-gating enables, each through the testbench in its own copy of the sources (about 30 minutes, outside CI) |
| `make power-report` | workload power by class, unit and register group at both levels, from their sign-off runs |
| `make signoff` | both levels to GDS, sign-off of the partition and the top, the project's own checks, the power report and the generated documents in `build/docs/` |
| `make docs-update RUN_NAME=NAME` | the port budgets and the bus plan generated from the build and written into `doc/` under the run's name |
| `make handoff` | the hand-off views of release 1.3 in `build/handoff/`, each read back, with a manifest |
| `make eco-rudp_sender` | a metal-only change of the top, from its patch, edit and configuration (eco/README.rst) |
| `make model` | the protocol models (outside CI) |

`build/` is a link to a folder outside the repository, or a plain folder
that make creates; nothing in it is committed.
