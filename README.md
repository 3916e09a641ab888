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

**Release 1.1, signed off.** One `make signoff` of commit 8b30789 from a
clean clone and an empty build folder (run release-4, 27 min) rebuilt
both levels to GDS and gave SIGNOFF PASS for `rudp_channel` and for
`rudp_sender`, with the top's die-area goal of 5,950,000 um2. Every
project check of that run passed: flat timing in both modes at the slow
and fast corners, the bus plan, the scan shift through every chain, the
four-state check after reset, the TopMetal2 spacing, the clock slew, the
power feed points and the acknowledgment latency at all four channels.
`make handoff` then built and read back every hand-off view, once
`scan_en` in shift was listed with the two resets as a port whose bound
ignores the clock latency, which the top's timing model cannot follow
(commit 86e1371). Since 8b30789 only make targets, the hand-off's manifest and the
documents have changed, not the flow, constraints or RTL. Every figure
below comes from release-4 (runs/release_1_1.rst).

Release 1.1 keeps the RTL and the testbench of release 1.0 and changes
the outline: the partition is taller and narrower at the same area and
utilization, so the top's strip and die shrink by 11%
(runs/compact_outline.rst, doc/plan.rst). It also times `scan_en` in scan
shift at both levels and flat (runs/scan_enable.rst).

## Targets and results

| Target | Goal | Measured in release-4 |
| --- | --- | --- |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.113 ns (slow), hold +0.064 ns (fast) |
| Core clock, top | 8.333 ns, both modes, 5% OCV | setup +0.634 ns (slow), hold +0.067 ns (fast) |
| Core clock, flat across both levels | non-negative slack, func and shift, slow and fast | setup +0.635 ns, hold +0.067 ns |
| Every planned bus, flat | non-negative slack | worst +2.565 ns setup (fragment bus), +0.377 ns hold (register bus out), `doc/bus_plan.rst` |
| Bus segments | about 2.5 mm or less | 1.94 mm at most |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Short and unbalanced fragments | computed ceiling 35.6 / 82.8 / 99.2 / 33.3 % | 35.5 / 82.4 / 100 / 33.4 % |
| Die area, partition | 1,098,300 um2 or less | 1,096,778 um2 (1018.08 x 1077.30 um) |
| Die area, top | 5,950,000 um2 or less | 5,911,596 um2 (4192.80 x 1409.94 um, 2.97:1, 20 um channels) |
| Partition cells | 16,000 (estimate) | 8,568 logic cells, 12,690 placed |
| Top cells of its own | 13,000 (estimate) | 4,738 logic cells, 11,226 placed |
| Whole design | about 77,000 placed (estimate) | 39,010 logic cells, 61,986 placed |
| Static IR drop | 1.5% per level, 3% in all | partition 0.046%, top 0.809% |
| Coverage | 90% lines and branches | partition 100% / 99.4%, top 99.7% / 99.1% |
| Mutants | 85% caught, 70% in control | partition 28 of 30, top 30 of 30 |
| DRC and LVS, both levels | clean | clean (density rules not checked, see below) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide |
| `scan_en` in scan shift, flat | non-negative slack | timed at every scan flop of both levels (doc/integration.rst) |
| Hand-off views | every view read back by its consumer | 16 files, all read back (`make handoff`) |

The outline against release 1.0 (run release-2):

| Figure | Release 1.0 (release-2) | Release 1.1 (release-4) |
| --- | --- | --- |
| Top die | 4473.12 x 1493.10 um, 6,678,815 um2 | 4192.80 x 1409.94 um, 5,911,596 um2 |
| Partition | 1088.16 x 1009.26 um, 1,098,236 um2 | 1018.08 x 1077.30 um, 1,096,778 um2 |
| Strip, partitions' top edge to the die's edge | 453.6 um | 302.4 um |
| Partition, starting utilization | 52.0% | 51.9% |
| Partition, final cells over core less macros | 54.5% | 55.8% |
| Top, final cells over core less macros and partitions | 10.0% | 17.5% |
| Top's die-area goal | 6,679,000 um2 | 5,950,000 um2 |

The cell counts are about half of the requirements' estimates; nothing
was added to reach them (runs/first_synthesis.rst).

## Releases

| Release | Commit | Run | Top's die-area goal |
| --- | --- | --- | --- |
| 1.0 | 3f82667 (documents e6bed1f) | release-2 | 6,679,000 um2 |
| 1.1 | 8b30789 (`make handoff` at 86e1371, which changes only the hand-off's model check) | release-4 | 5,950,000 um2 |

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
  is handed over without fill. The top's strip is still mostly empty, so
  the chip's fill will be heavy there (doc/integration.rst).
- No bench run raises `test_mode` or switches `scan_en`. Mutant 17 of the
  top, a clock gate's test enable, is set aside in the sign-off and
  caught by the scan shift check on the netlist
  (runs/signoff_rudp_sender.rst). Capture at the functional clock rate
  is not timed; shift mode times capture at the 25 MHz shift clock.
- `scan_en`'s buffer tree is deep (2,109 buffers and inverters in 41
  levels from the top's port, flat timing of release-4); it meets its
  one shift period with wide margin, but its insertion delay is long
  (doc/integration.rst).
- Neither level's SDC sets a clock-path slew limit, so the clock slew
  check has nothing to measure.
- Flat timing runs at the slow and fast corners, not at the typical one.
- The top's Liberty model reads `rst_n`, `ring_rst_n` and, in shift,
  `scan_en` looser than its netlist does, because the SDC bounds them
  with `-ignore_clock_latency` (runs/handoff_views.rst,
  runs/release_1_1.rst).
- The sign-off compares 14 of the partition's 8,452 points with the RTL by
  random simulation rather than a proof.
- The top's first global route peaks at 161% under the second FIFO
  macro, where the nets to `u_channel0`'s north pins cross (0.7% of the
  die over capacity); detailed routing ends with no violation
  (runs/compact_outline.rst).
- The two levels' clock trees are no longer balanced as closely as in
  release 1.0: in place, the partitions' registers arrive about 0.3 ns
  before the top's own at the slow corner (about 0.1 ns in release 1.0).
  The top's tree was built to the partition's latency as its slow
  timing view gives it (1.11 to 1.20 ns to the latest register, against
  a mean of 1.095 ns), and the mean latency of the top's own registers
  then grew from 1.76 ns after the tree to 1.94 ns at sign-off. Every
  timing check, flat included, passes with it (doc/integration.rst).
- The partition's worst setup slack is +0.113 ns, on `mac_ready` into the
  clock gate of its output buffer, against +0.251 ns in release 1.0.

## Hand-off

`make handoff` writes `build/handoff/` from the final layouts of both
levels: GDS of the top (partitions and SRAMs merged) and of the
partition, the flat netlist, LEF and Liberty (slow, typical, fast) of
both levels, their SPEF, and standalone SDC files of the top for `func`
and `shift`, with a manifest that names the commit and how each view was
read back. `doc/integration.rst` describes them for the chip integrator,
`doc/budgets.rst` gives the partition's port budgets and
`doc/bus_plan.rst` the bus plan.

The tables in the budgets and the bus plan are generated from the final
layouts and the flat timing. `make signoff` fills copies of both
documents in `build/docs/` and leaves `doc/` as it is. After a run whose
figures are to be kept, `make docs-update RUN_NAME=release-4` generates
them again from that build and writes them into `doc/` with the run's
name in each. Without a name it stops and writes nothing.

## Documents

- `doc/interface.rst`: the specification of ports, formats, registers and rules.
- `doc/plan.rst`: structure, clocks, floorplan, long buses, power and budgets.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `doc/protocol_models.rst`: the two Murphi models of the window and the messages.
- `tb/README.rst` and `tb/assertions/README.rst`: the testbench and the interface assertions.
- `doc/bus_plan.rst`: length, layers, repeaters, stations and flat slack of every long bus.
- `doc/budgets.rst`: the partition's port budgets and their slack at the boundary.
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
| `.ci/run` | the landing checks (the test command): sign-off's lock, design, bench, coverage and mutants at both levels, the partition's flow through placement, equivalence, the early sign-off of both levels, the floorplan and scan targets, the own checks' bad cases, and the interface assertions |
| `make bench` | every testbench run in the simulator |
| `make assertions` | the interface assertion runs and the acknowledgment latency |
| `make place-rudp_channel` | the partition through placement |
| `make trial-rudp_channel`, `make trial-rudp_sender` | a level through global routing, with the slack of the paths that decide its floorplan |
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, sign-off of each, the project's own checks, and the generated documents in `build/docs/` |
| `make docs-update RUN_NAME=NAME` | the port budgets and the bus plan generated from the build and written into `doc/` under the run's name |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest |
| `make model` | the protocol models (outside CI) |

`build/` is a link to a folder outside the repository, or a plain folder
that make creates; nothing in it is committed.
