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

**Status: signed off.** The partition `rudp_channel` passes its sign-off
(SIGNOFF PASS, run signoff-ch-2) and the top `rudp_sender`, with the four
partitions placed in it, passes its own (SIGNOFF PASS, run signoff-top-6).
Flat timing across both levels, the scan shift through every chain, the
four-state check after reset, the TopMetal2 spacing and the clock slew
check pass (`make checks`, run flat-3). These verdicts come from
separate runs on one build, not from a single `make signoff`; a clean
rebuild gives the same layouts byte for byte (run rebuild-2). RTL freeze is declared in
`doc/plan.rst` (RTL freeze): the partition's outline is 1088.16 x 1009.26
um and the die 4473.12 x 1493.10 um (6,678,815 um2).

## Targets and results

Each figure names the run in `runs/` that produced it; `runs/README.rst`
gives each run's commit.

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| Core clock, partition | 8.333 ns, slow corner, 5% OCV, both modes | setup +0.252 ns, hold +0.055 ns | signoff-ch-2 |
| Core clock, top | 8.333 ns, slow corner, 5% OCV, both modes | setup +0.925 ns, hold +0.083 ns | signoff-top-6 |
| Core clock, flat across both levels | non-negative slack, func and shift, slow and fast | setup +0.417 ns, hold +0.030 ns | flat-3 |
| Every long bus, flat | non-negative slack | worst +0.939 ns setup (fragment bus), +0.369 ns hold | flat-3, `doc/bus_plan.rst` |
| Intake rate, workload | 100 words per 100 cycles | 100 | bench `test=workload` |
| Short and unbalanced fragments | computed ceiling | 35.5 / 82.4 / 100 / 33.4 % against 35.6 / 82.8 / 99.2 / 33.3 % | bench `test=short` |
| Acknowledgment latency, all four channels | 7 cycles or fewer | 6 at every channel | `make assertions` |
| Partition cells | 16,000 (estimate) | 8,568 logic cells | signoff-ch-2 |
| Top cells of its own | 13,000 (estimate) | 4,632 logic cells | route-1 |
| Placed cells, whole design | about 77,000 (estimate) | 57,250 | route-1 |
| Outline | about 3:1, channels 30 um or less | 3.0:1, 20 um channels | route-1 |
| Partition starting utilization | 52% | 52% (by construction of the outline) | place-2 |
| Static IR drop, partition | 1.5% per rail | 0.034% | signoff-ch-2 |
| Coverage | 90% lines and branches | partition 100% / 99.4%, top 99.7% / 99.1% | signoff-ch-2 |
| Mutants | 26 of 30, 14 of 20 in control | partition 28 of 30, 20 of 20 | signoff-ch-2 |
| DRC and LVS, partition | clean | clean | signoff-ch-2 |
| DRC and LVS, top | clean | clean | signoff-top-6 |
| Static IR drop, top | 1.5% per rail | 0.45% worst rail, fed at the strap ends | signoff-top-6 |
| Antennas at the partitions' edges | none in the merged GDS | 0 markers with the kit's deck and its stricter form | antenna-1 |
| Clean rebuild | same layout | DEF, netlists, SPEF and views equal byte for byte, GDS geometry equal | rebuild-2 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `make tm2-spacing` |

The cell counts are about half of the requirements' estimates; nothing
was added to reach them (runs/first_synthesis.rst).

## Open items

`signoff/pending` lists no open item. The DRC check of both levels notes
that the kit's density rules were not checked. The top's NWell and
latch-up decks needed the top's rows to be cut every 250 um before they
finished in under 20 minutes (runs/row_cuts.rst).

## Documents

- `doc/interface.rst`: the specification of ports, formats, registers and rules.
- `doc/plan.rst`: structure, clocks, floorplan, long buses, power and budgets.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `doc/protocol_models.rst`: the two Murphi models of the window and the messages.
- `tb/README.rst` and `tb/assertions/README.rst`: the testbench and the interface assertions.
- `doc/bus_plan.rst`: length, layers, stations and flat slack of every long bus.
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
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, sign-off of each, and the project's own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest |
| `make model` | the protocol models (outside CI) |

`build/` is a link to a folder outside the repository, or a plain folder
that make creates; nothing in it is committed.
