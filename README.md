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

![Top level, placed](runs/rudp_sender.png)

**Status: not signed off.** See "Results" and `signoff/pending`.

## Targets and results

Each figure names the run in `runs/` that produced it and that run's commit.

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 8.333 ns, slow corner, 5% OCV | placed WNS +0.49 ns (partition), +0.86 ns (top) | place-2 (3b4de3f) |
| Flat setup across both levels | >= 0 | +0.25 ns (placed, estimated parasitics) | flat-1 (be4383f) |
| Flat hold | >= 0 | -0.65 ns before the clock tree (intake SRAM inputs) | flat-1 (be4383f) |
| Intake rate, workload | 100 words per 100 cycles | 100 | bench `test=workload` |
| Short and unbalanced fragments | computed ceiling | 35.5 / 82.9 / 100 / 33.3 % against 35.6 / 82.8 / 99.2 / 33.3 % | bench `test=short` |
| Acknowledgment latency, all four channels | <= 7 cycles | 6 at every channel | `make assertions` |
| Partition cells | 16,000 (estimate) | 8,554 logic cells | place-2 (3b4de3f) |
| Top cells of its own | 13,000 (estimate) | 4,644 logic cells | place-2 (3b4de3f) |
| Outline | about 3:1 | 4469.28 x 1493.10 um (2.99:1) | place-2 (3b4de3f) |
| Partition starting utilization | 52% | 52% by construction | place-2 (3b4de3f) |
| Coverage | 90% lines and branches | passes at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top passes, partition 25 of 30 | sign-off `mutants` |

## Documents

- `doc/interface.rst`: the specification of ports, formats, registers and rules.
- `doc/plan.rst`: structure, clocks, floorplan, long buses, power and budgets.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `doc/protocol_models.rst`: the two Murphi models of the window and the messages.
- `tb/README.rst` and `tb/assertions/README.rst`: the testbench and the interface assertions.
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
| `.ci/run` | the landing checks (the test command): sign-off's lock, design, bench and mutants at both levels, the partition's flow through placement, equivalence, the early sign-off of both levels, the floorplan and scan targets, the own checks' bad cases, and the interface assertions |
| `make bench` | every testbench run in the simulator |
| `make assertions` | the interface assertion runs and the acknowledgment latency |
| `make place-rudp_channel` | the partition through placement |
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, sign-off of each, and the project's own checks |
| `make model` | the protocol models (outside CI) |

`build/` is a link to a folder outside the repository, or a plain folder
that make creates; nothing in it is committed.
