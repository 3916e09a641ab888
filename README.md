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

**Releases 1.2 and 1.2.1, signed off.** One `make signoff` of commit
7761e10 from a clean clone and an empty build folder (run release-5,
36 min) rebuilt both levels of release 1.2 to GDS, made the metal-only
change of release 1.2.1 on release 1.2's routed top, and gave SIGNOFF PASS
for `rudp_channel`, for `rudp_sender` and for the changed top
(`signoff/rudp_sender_eco.toml`). Every project check of that run passed on
both tops: flat timing in both modes at the slow and fast corners, the bus
plan, the scan shift through every chain, the four-state check after
reset, the TopMetal2 spacing, the clock slew, the power feed points, the
placed-design check and the acknowledgment latency at all four channels.
`make handoff` then built and read back every view of release 1.2.1. Every
figure below comes from release-5 (runs/release_1_2.rst) unless its table names another run.

Release 1.2 makes the block changeable in metal: spare cell clusters at
both levels, and `REVISION` in `CONFIG[15:8]` from 16 kept tie cells. It
also builds the scan-enable tree by plan, balances the two levels' clocks
and keeps the top's signal wires off the partitions. Release 1.2.1 is the
first metal-only change on it: an acknowledgment with the reserved IPv4
flag set is dropped and counted in ACK_BAD_FORMAT, and `REVISION` reads 1
(doc/interface.rst, section Revisions). The change is a patch in `eco/`
and a scripted stage on release 1.2's routed top (runs/metal_eco.rst,
doc/integration.rst). The hand-off is release 1.2.1.

## Targets and results

| Target | Goal | Measured in release-5 |
| --- | --- | --- |
| Core clock, partition | 8.333 ns, both modes, 5% OCV | setup +0.180 ns (slow), hold +0.054 ns (fast) |
| Core clock, top (1.2 and 1.2.1) | 8.333 ns, both modes, 5% OCV | setup +0.512 ns (slow), hold +0.095 ns (fast), both tops |
| Core clock, flat across both levels | non-negative slack, func and shift, slow and fast | setup +0.306 ns, hold +0.095 ns, both tops |
| Every planned bus, flat | non-negative slack | worst +2.396 ns setup (register bus back), +0.562 ns hold (register bus out), `doc/bus_plan.rst` |
| Bus segments | about 2.5 mm or less | 1.93 mm at most |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel, in 1.2 and 1.2.1 |
| Intake rate, workload | one 64-bit word per cycle | 100% |
| Short and unbalanced fragments | computed ceiling 35.6 / 82.8 / 99.2 / 33.3 % | 35.5 / 82.4 / 100 / 33.4 % |
| Die area, partition | 1,098,300 um2 or less | 1,096,778 um2 (1018.08 x 1077.30 um) |
| Die area, top | 5,950,000 um2 or less | 5,911,596 um2 (4192.80 x 1409.94 um, 2.97:1, 20 um channels) |
| Partition cells | 16,000 (estimate) | 8,568 logic cells, 12,416 placed |
| Top cells of its own | 13,000 (estimate) | 4,715 logic cells, 12,036 placed |
| Whole design | about 77,000 placed (estimate) | 38,987 logic cells, 61,700 placed |
| Static IR drop | 1.5% per level, 3% in all | partition 0.065%, top 0.751% |
| Coverage | 90% lines and branches | partition 100% / 99.4%, top 99.7% / 99.1% |
| Mutants | 85% caught, 70% in control | partition 28 of 30, top 30 of 30, changed top 30 of 30 |
| DRC and LVS, both levels and the changed top | clean | clean (density rules not checked, see below) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide |
| Spare cells | about 2% of the logic, 14 clusters in the partition, 8 in the top | 14 and 8 clusters of 13 gates and a spare flop, 196 and 112 cells, fixed, inputs tied |
| `scan_en` tree | planned, about 1,600 buffers in five or six levels | 1,622 buffers in 6 levels, 1.76 to 3.38 ns at the slow corner |
| Clock balance between the levels | about 0.1 ns | partitions' mean within 0.035 ns of the top's at the slow corner, 0.045 ns at the fast |
| Metal-only change (1.2.1): cells added, removed, moved, resized | none | 0, 0, 0, 0 |
| Metal-only change: nets rerouted | the edit's list | 14, all on the list of 14 |
| `REVISION` | 0 in 1.2, 1 in 1.2.1 | read by every bench run: 0 and 1 |
| Hand-off views | every view read back by its consumer | 16 files of release 1.2.1, all read back (`make handoff`) |

The outline of release 1.1, which release 1.2 keeps, against release 1.0 (runs release-2 and release-4):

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

| Release | Commit | Run | Top's die-area goal | Rebuilt by |
| --- | --- | --- | --- | --- |
| 1.0 | 3f82667 (documents e6bed1f) | release-2 | 6,679,000 um2 | `make signoff` at its commit (see below) |
| 1.1 | 8b30789 (`make handoff` at 86e1371, which changes only the hand-off's model check) | release-4 | 5,950,000 um2 | `make signoff` at its commit, `make handoff` at 86e1371 |
| 1.2 | 7761e10 | release-5 | 5,950,000 um2 | `make layout` (or `make signoff`) at 7761e10 or later |
| 1.2.1 | 7761e10, metal-only change of 1.2 | release-5 | 5,950,000 um2 | `make eco-rudp_sender` (or `make signoff`) at 7761e10 or later, on 1.2's build; `make handoff` |

`make signoff` at 7761e10 or later builds releases 1.2 and 1.2.1 together:
release 1.2 from the sources as they are (`make layout`), and release
1.2.1 from release 1.2's routed top by `make eco-rudp_sender`, which applies
`eco/rudp_1_2_1.patch` to a copy of the sources in `build/eco/src`, runs
`eco/rudp_1_2_1.tcl` on `build/rudp_sender/final.odb` and writes
`build/rudp_sender_eco/`. `make handoff` hands off release 1.2.1. Since
7761e10 only the documents and the records under `runs/` have changed.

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
- In release 1.2's routed base the spare gates' pins are partly covered
  by other nets' Metal2, and the edit stage found 50 of the top's 144
  spare and spare tie cells covered in release-5 (runs/metal_eco.rst).
  The routing now keeps every spare and revision pin clear at both
  levels, and `make spare-access` checks it (runs/spare_access.rst), but
  no edit has yet run on a base routed that way.
- All spare flops are on `clk`. A change that needs a `ring_clk` register
  has no spare for it.
- The mean insertion delay of `clk` grew from 1.94 ns (release-4) to
  2.38 ns at the slow corner, because the spare flops changed the
  partition's tree and the top's tree follows it (runs/release_1_2.rst).
- The antenna fix by changing layers was not exercised: no net of the
  metal-only change broke an antenna rule.
- Neither level's SDC sets a clock-path slew limit, so the clock slew
  check has nothing to measure.
- Flat timing runs at the slow and fast corners, not at the typical one.
- The top's Liberty model reads `rst_n`, `ring_rst_n` and, in shift,
  `scan_en` looser than its netlist does, because the SDC bounds them
  with `-ignore_clock_latency` (runs/handoff_views.rst,
  runs/release_1_1.rst).
- The sign-off compares 14 of the partition's 8,452 points with the RTL by
  random simulation rather than a proof.
- The top's first global route overflows in 1,395 gcells, in the strip
  under the FIFO macros, where the nets to `u_channel0`'s north pins
  cross, and by the acknowledgment receiver (2,173 in release-4, which
  peaked at 161%); detailed routing ends with no violation
  (runs/compact_outline.rst, `scripts/congestion_map.py`).
- The partition's worst hold slack at its own sign-off is +0.054 ns and
  the flat hold margin +0.095 ns. The flat setup margin fell from +0.635
  ns to +0.306 ns with the clock balance, on a MAC output from a
  partition through the top's output buffer.

## Hand-off

`make handoff` writes `build/handoff/` from the final layouts of release
1.2.1, the changed top with the partition of release 1.2: GDS of the top (partitions and SRAMs merged) and of the
partition, the flat netlist, LEF and Liberty (slow, typical, fast) of
both levels, their SPEF, and standalone SDC files of the top for `func`
and `shift`, with a manifest that names the commit and how each view was
read back. `doc/integration.rst` describes them for the chip integrator,
`doc/budgets.rst` gives the partition's port budgets and
`doc/bus_plan.rst` the bus plan.

The tables in the budgets and the bus plan are generated from the final
layouts and the flat timing. `make signoff` fills copies of both
documents in `build/docs/` and leaves `doc/` as it is. After a run whose
figures are to be kept, `make docs-update RUN_NAME=release-5` generates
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
| `.ci/run` | the landing checks (the test command): sign-off's lock, design, bench, coverage and mutants at both levels, the partition's flow through placement, equivalence, the early sign-off of both levels, the floorplan and scan targets, the own checks' bad cases, the interface assertions, and for release 1.2.1 the patch applied to a copy of the sources with sign-off's lock, design and bench on it |
| `make bench` | every testbench run in the simulator |
| `make assertions` | the interface assertion runs and the acknowledgment latency |
| `make place-rudp_channel` | the partition through placement |
| `make trial-rudp_channel`, `make trial-rudp_sender` | a level through global routing, with the slack of the paths that decide its floorplan |
| `make layout` | both levels of release 1.2 to GDS |
| `make clock-gates` | each clock gate's registers, enable slack, lead and skew at both levels after the tree and after routing, failing on a gate whose enable slack is below its lead (runs/clock_gating.rst) |
| `make eco-rudp_sender` | release 1.2.1: the patched copy of the sources and its synthesis, the metal-only change on release 1.2's routed top, its GDS and the check of its changed nets |
| `make signoff` | both levels to GDS, the metal-only change, sign-off of the partition, the top and the changed top, the project's own checks on both tops, and the generated documents in `build/docs/` |
| `make docs-update RUN_NAME=NAME` | the port budgets and the bus plan generated from the build and written into `doc/` under the run's name |
| `make handoff` | the hand-off views of release 1.2.1 in `build/handoff/`, each read back, with a manifest |
| `make model` | the protocol models (outside CI) |

`build/` is a link to a folder outside the repository, or a plain folder
that make creates; nothing in it is committed.
