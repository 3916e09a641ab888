Integration notes
=================

``rudp_sender`` is a hard block of 4192.80 x 1409.94 um. Its four
``rudp_channel`` partitions stand in a row along the south edge, and the
strip above them holds the top's logic and the two FIFO SRAMs. These
notes are for the chip integrator who places it beside the aggregator, the
four link MACs and the register ring. Port behaviour is specified in the
Banchory-RUDP interface specification, and the structure and budgets in
the Banchory-RUDP design plan. Each figure names the run that produced it.
The hand-off is release 1.6, a change in metal on release 1.5's routed
levels of both products, and figures from run release-24 are those of
release 1.6. The base layers are release 1.5's: where a section gives a
figure from run release-10 (release 1.4's layouts, which release 1.5
rebuilt unchanged) or release-12 and release-13 (the derivative's), it
belongs to those layers and was not measured again. Release 1.3's
figures (run release-8) are quoted only where they are compared.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/``
from their final layouts. It builds the layouts first if they are
missing, and then reads every view back once in the tool that uses it.
The target fails at the first read-back that fails. ``MANIFEST.rst`` in
the same folder names the commit, each file's view, level and corner or
mode, and how it was read back, with the logs in ``logs/``.

=========================== ============================================ ==========================
View                        Contents                                     File in ``build/handoff/``
=========================== ============================================ ==========================
GDS of the top              the top with the four partitions and all     ``rudp_sender.gds``
                            SRAMs merged in
GDS of the partition        one ``rudp_channel`` with its SRAMs          ``rudp_channel.gds``
flat netlist                the top and the ``rudp_channel`` module,     ``rudp_sender.v``
                            which links alone with the kit's cells and
                            SRAM
netlist of the top          the top with the partitions as cells         ``rudp_sender.top.v``
LEF                         abstracts of both levels, the top's with     ``rudp_sender.lef``,
                            its supply pins on TopMetal2                 ``rudp_channel.lef``
Liberty                     timing models of both levels at the slow,    ``rudp_sender.CORNER.lib``,
                            typical and fast corners                     ``rudp_channel.CORNER.lib``
SPEF                        nominal parasitics of each level, the        ``rudp_sender.spef``,
                            partition's to be read on each instance      ``rudp_channel.spef``
SDC                         standalone constraints of the top in         ``rudp_sender.func.sdc``,
                            ``func`` and ``shift``                       ``rudp_sender.shift.sdc``
=========================== ============================================ ==========================

The 1K derivative's hand-off is the same 16 files in the same folder,
named after its levels (``rudp_sender_1k.gds``, ``rudp_channel_1k.lef``
and so on). Its cells are renamed in every view, so the GDS, LEF,
Liberty, netlists, SPEF and SDC name ``rudp_channel_1k`` and
``rudp_sender_1k`` and never release 1.4's ``rudp_channel`` and
``rudp_sender``. Both products can therefore be read into one library.
A cell name that the GDS files of both products share (the kit's cells,
vias and SRAMs) stands for the same cell in each. The kit's 512 x 32 and
1024 x 32 layouts give 26 of their inner cells the same names but draw
them differently (two Metal1 labels of three driver cells lie 10 to 25
nm apart, and 23 more cells hold those or place children under other
names). The derivative's GDS carries the 1024 x 32's versions of these
cells as ``NAME_1024x32`` (``flow/sram_gds.py``, listed by ``make
sram-gds``), so that its macros keep their own labels beside the
512 x 32s of the intake FIFO. A chip that reads the kit's 1024 x 32 GDS
into the same library as release 1.4 meets the same clash.

The SDC files are generated from ``constraints/`` and need no other file.
Each port delay is its budget moved by the clock's mean register latency
on the final layout, added on inputs and subtracted on outputs. The
``-max`` delays take the slow corner's latency and the ``-min`` delays the
fast corner's, so setup is timed with these files at the slow corner and
hold at the fast corner. The file's header gives the latencies.

The latencies are measured on the extraction with its capacitance scaled
to each corner as sign-off scales it (1.12 of nominal at the slow corner
and 0.88 at the fast one). The read-back times the top's netlist under
each SDC file and under the project's constraints, with the SPEF scaled
the same way, and compares the slack at every port. In release-10 the
standalone files gave from 0.064 ns less to 0.117 ns more setup slack
than the project's constraints, and from 0.020 ns less to 0.050 ns more
hold slack. All 16 files of the hand-off were read back.

The top's LEF obstructs every routing layer, Metal1 to TopMetal2, over
the whole block, because the block's own grid and long buses use them
all. The chip must route around the block and reach its pins at the
edges, and it joins the supplies on the TopMetal2 straps.

The top's Liberty models were written from its netlist with the
partition's models as cells and its own SPEF scaled to each corner's RC,
so the partitions' parasitics reach them through those models. The model
of the top reads ``rst_n`` and ``ring_rst_n``, and ``scan_en`` in scan
shift, looser than the netlist does. Their bounds ignore the clock
latency, which the model folds into its arcs, so these three wires are
checked on the netlist. In scan shift at the slow corner, for example,
the model gives ``scan_en`` +29.412 ns of setup slack where the netlist
has +28.535 ns (release-10, ``make handoff``). At every other port the
model's slack lies within 0.011 ns of the netlist's.

Revisions and metal-only changes
--------------------------------

The hand-off is release 1.6, ``REVISION`` 2 in ``CONFIG[15:8]``, for
both products. From a core reset until software writes ``SESSION``, a
channel drops every acknowledgment and counts it in ACK_DROPPED, where
releases up to 1.5 (``REVISION`` 1) applied acknowledgments of session 0
(the interface specification, sections Core reset alone and Revisions).
Software that follows the start-up sequence sees no other difference.
The change is made in metal on release 1.5's routed levels: every cell,
pin, clock tree cell and supply strap stays where release 1.5 has it,
and only wiring on Metal1 to Metal5 changes (see Changes against release
1.5's hand-off). A revision number is given out once across every base:
the next change of any base takes 3.

Release 1.6 was made this way, and later changes in metal follow the
same path, each raising ``REVISION``:

* Spare cells. Each level holds clusters of spare gates, a spare scan flop
  and their own tie cells (14 clusters in the partition, 8 in the top, at
  least two in each of the top's unit regions). Their inputs are tied low
  and their outputs open, and their places are fixed. The spare flops are
  clocked by ``clk``, held in reset and kept out of the scan chains. The
  plan lists the cells of a cluster and where the clusters stand.
* The revision number. ``u_revision`` holds a tie-high and a tie-low cell
  for each of the 8 bits, both placed and one connected. A change moves a
  bit's load from one to the other.
* The scripts. The change's RTL, reference model and testbench changes
  are a patch in ``eco/``, and its netlist edit one script for each
  module, which finds registers, nets and the nearest free spare gates by
  query, so that both products take the same edit. ``make eco`` applies
  it to each base level's routed database, a top's over its partition's
  changed views, routes only the changed nets with every other net held
  as fixed wiring, and writes the database, GDS and views of each changed
  level. A net of the base keeps its wiring less the branches to pins
  that it lost, and the router joins its new pins to it. Antenna rules
  are met by the router's layer changes, since a diode would be a new
  cell.
* The checks. Each changed level has its own sign-off configuration, with
  the level's limits, a ``[frozen]`` table that holds the base layers,
  placement, clock tree, ports, pins, outline and the supply grid's top
  metals to the base level's routed layout, and goals of no cell added,
  removed, moved or resized and no more rerouted nets than the edit's
  list. Equivalence is proved against the patched RTL synthesized again,
  and every project check (flat timing, the clock balance, scan shift,
  the bus plan and the rest) runs on the changed levels as on the base.

A change that needs more gates than the nearest cluster has free, a spare
pin that another net's Metal2 covers, or a net past the fanout limit of 8
stops the edit stage before routing, with a message that names the cell
or net (runs/metal_eco.rst). From release 1.3 on, the routing keeps every
spare and revision pin clear of other nets' Metal2 at both levels
(runs/spare_access.rst).

Changes against release 1.5's hand-off
--------------------------------------

Release 1.6 is release 1.5's base layers with a change in metal at every
level of both products, so the floorplan, pins, supply straps, clock
trees and every placed cell are those of release 1.5. In each partition
the change takes a spare flop, two ORs, an AND and a buffer of two spare
clusters and reroutes 12 nets on Metal1 to Metal5. In each top it moves
``REVISION`` bits 0 and 1 to their other tie cells and reroutes 4 nets.
Sign-off's ``frozen`` check holds every changed level to its base: no
cell added, removed, moved or resized, and no change to the pins, the
outline, the clock tree or TopMetal1 and TopMetal2 (run release-24).

The timing at the ports and the clock that the chip balances to are
release 1.5's. From each level's sign-off and flat timing (runs
release-13 and release-24):

=================================== ===================== =====================
Figure, release 1.4's product       release-13            release-24
=================================== ===================== =====================
top's own mean clk, slow            2.328 ns              2.328 ns
top's own mean clk, typical         1.469 ns              1.469 ns
top's own mean clk, fast            0.980 ns              0.980 ns
partitions against it, slow         -0.043 to -0.001 ns   -0.043 to +0.000 ns
spread of all clk registers, slow   0.296 ns              0.296 ns
flat timing, worst setup, slow      +0.578 ns             +0.578 ns
flat timing, worst hold, fast       +0.078 ns             +0.078 ns
partition's sign-off, setup / hold  +0.251 / +0.073 ns    +0.251 / +0.073 ns
top's sign-off, setup / hold        +1.070 / +0.069 ns    +1.070 / +0.069 ns
power, top with partitions          51.72 mW              51.72 mW
power, each partition               4.94 mW               4.94 mW
=================================== ===================== =====================

The derivative's figures are release 1.5's in the same way (The 1K
derivative, below). Every view of the hand-off is a new file, because the
changed nets' wiring and parasitics are in the GDS, netlists, SPEF and
Liberty models of every level. A chip that takes release 1.6 in place of
release 1.5 keeps its floorplan, its wiring to the block and its clock
balance, replaces every view, and runs its timing, DRC, LVS and antenna
checks again. The scan chains are unchanged. The flag of each channel is
on no chain, with its scan input and enable tied low as the spare flop
had them, and ``test_mode`` bypasses it, so the test patterns reach the
window's logic as before (the design plan, section The session mend in
metal).

Changes against release 1.3's hand-off
--------------------------------------

Release 1.4 has release 1.3's RTL, constraints and pins on new layouts of
both levels. Its clock trees were rebuilt so that the partitions'
registers come in with the top's own (the design plan, section Clocks,
resets and modes). Every view of the hand-off is new and replaces
release 1.3's, while the wiring to the pins and the supply feeds stay as
they are.

No pin moved. The pins of both levels are placed from their assignment,
which was written from release 1.3's final layouts, and ``make
check-pins`` found all 292 pins of the top and all 251 of the partition
as assigned (release-10). Release-10's LEF files equal release-8's
except for the antenna figures on the pins, so the chip's antenna check
must read the new LEF. The pin table under Pins and edges
is written from the assignment by ``make pin-table`` and must not be
edited by hand.

The chip balances its clock to the mean arrival at the top's own
registers, and the port budgets count from it. Release 1.4 keeps that
mean within 0.05 ns of release 1.3's at each corner. The mean insertion
delay from each clock port in ns, from flat timing of both runs:

======= ============================== =========== =========== =======
Corner  Registers                      release-8   release-10  Change
======= ============================== =========== =========== =======
slow    ``clk``, the top's own 1,613   2.365       2.328       -0.037
typical ``clk``, the top's own 1,613   1.459       1.469       +0.010
fast    ``clk``, the top's own 1,613   0.942       0.980       +0.038
slow    ``clk``, all 11,265            2.288       2.304       +0.016
typical ``clk``, all 11,265            1.409       1.436       +0.027
fast    ``clk``, all 11,265            0.916       0.955       +0.039
slow    ``ring_clk``, all 147          0.584       0.723       +0.139
typical ``ring_clk``, all 147          0.364       0.454       +0.090
fast    ``ring_clk``, all 147          0.235       0.299       +0.064
======= ============================== =========== =========== =======

No check holds the ``ring_clk`` tree to release 1.3's, and its mean now
comes 0.139 ns later at the slow corner. A ring master whose clock was
balanced to release 1.3's ``ring_clk`` latency must be balanced again.

The partitions' registers now come in within 0.052 ns of the top's own
mean at every corner, where ``u_channel1`` was 0.159 ns early in
release 1.3 (release-8). Each partition's mean register arrival against the top's
own, and the spread of all ``clk`` registers, in ns from flat timing:

======= ========== ============ ============ ============ ============ ======
Corner  Run        u_channel0   u_channel1   u_channel2   u_channel3   Spread
======= ========== ============ ============ ============ ============ ======
slow    release-8  +0.022       -0.159       -0.107       -0.114       0.507
slow    release-10 -0.043       -0.001       -0.042       -0.029       0.296
typical release-8  +0.007       -0.114       -0.061       -0.066       0.337
typical release-10 -0.052       -0.025       -0.050       -0.026       0.193
fast    release-8  +0.010       -0.075       -0.026       -0.029       0.228
fast    release-10 -0.046       -0.023       -0.038       -0.010       0.142
======= ========== ============ ============ ============ ============ ======

The timing views are now taken the way sign-off times the layouts. The
partition's and the top's Liberty models read OpenROAD's extraction with
the capacitance scaled to each corner, and the partition's register
latency is taken with the SDC's driver on its clock port. At the slow
corner that latency is 1.342 ns in release-10's view, against 1.183 ns
in release-8's, and the partition's own sign-off gives 1.343 ns
(release-10). The SPEF files are OpenROAD's nominal extraction, where
release 1.3's came from the router's own. The latencies in the
standalone SDC files moved with the trees, and every port delay in them
moved by the same amount:

============ ====== =========== ===========
Clock        Corner release-8   release-10
                    ns          ns
============ ====== =========== ===========
``clk``      slow   2.245       2.327
``clk``      fast   0.949       0.980
``ring_clk`` slow   0.573       0.723
``ring_clk`` fast   0.241       0.299
============ ====== =========== ===========

The worst port slack of each interface in functional mode, from the
hand-off's port timing of both runs (setup at the slow corner, hold at
the fast corner, in ns). Release-8's tables timed the top on its nominal
SPEF and release-10's on the SPEF scaled to each corner, so part of each
difference comes from the parasitics, which now read the slow corner
slower and the fast corner faster:

===================== ========== ========== ========== ==========
Interface             Setup,     Setup,     Hold,      Hold,
                      release-8  release-10 release-8  release-10
===================== ========== ========== ========== ==========
intake inputs         +1.207     +1.309     +0.211     +0.321
``in_ready``          +2.801     +2.240     +0.389     +0.549
acknowledgment inputs +2.513     +2.039     +0.213     +0.312
``ack_ready``         +2.988     +3.016     +0.169     +0.129
``mac<k>_ready``      +1.172     +1.071     +0.254     +0.287
MAC outputs           +0.892     +1.204     +0.333     +0.192
ring inputs           +22.874    +22.917    +0.098     +0.069
ring outputs          +22.952    +22.970    +0.102     +0.102
===================== ========== ========== ========== ==========

The least setup margin moved from the MAC outputs to ``mac<k>_ready``.
The least hold margin of any port fell from +0.098 ns to +0.069 ns and is
still at the ring inputs, and the MAC outputs lost 0.141 ns of hold.

===================================== =========== ===========
Figure                                release-8   release-10
===================================== =========== ===========
flat timing, worst setup, slow        +0.578 ns   +0.578 ns
flat timing, worst hold, fast         +0.077 ns   +0.078 ns
partition's sign-off, worst setup     +0.260 ns   +0.251 ns
partition's sign-off, worst hold      +0.070 ns   +0.073 ns
top's sign-off, worst setup           +0.904 ns   +1.070 ns
top's sign-off, worst hold            +0.077 ns   +0.069 ns
power, top with partitions            51.40 mW    51.72 mW
power, each partition                 4.93 mW     4.94 mW
static IR drop of both levels, VDD    0.58%       0.58%
static IR drop of both levels, VSS    0.70%       0.71%
top's standard cells in its strip     18.5%       18.6%
===================================== =========== ===========

The chip integrator therefore needs to:

* replace every view of the block and run the chip's timing, DRC, LVS and
  antenna checks again,
* balance ``clk`` to the new mean and ``ring_clk`` again,
* check hold at the ring inputs and the MAC outputs with the new views,
* move the tester's ``scan_en`` window to the new mean arrivals (section
  Test).

Pins and edges
--------------

The intake is on the west edge, the acknowledgment stream on the east
edge, the four MAC ports on the south edge in channel order from west to
east, and the ring, clocks, resets and test ports on the north edge. The
MACs sit across the serializer area. Their 5.4 ns of external delay each
way leaves the block 2.68 ns, of which the partition takes 2.08 ns and
the top's port buffer and wire the rest.

Every pin has a fixed place. Its layer, edge, centre and size stand in
``constraints/rudp_sender.pins``, one row a pin, and the floorplan places
each pin exactly there and no pin by itself. The partition's pins are
fixed the same way in ``constraints/rudp_channel.pins``, so that the
top's bus stations and wiring meet them at the same place in all four
instances. A pin moves only by a change to its assignment, with the
reason, and these notes then name every pin that moved against the last
hand-off. ``make check-pins`` compares every pin of all four built
levels, release 1.4's and the 1K derivative's, with their assignments and
fails on a pin that is missing, extra, moved, on another layer, of
another size or not fixed.

Both of release 1.4's assignments were written from release 1.3's final
layouts (run release-8), so release 1.4's pins are release 1.3's and no
pin moved. Release 1.3 itself had placed its pins from the placement of
their logic, and against release 1.2 its MAC ports had moved 5 to 11 um
east, ``clk`` 450 um west and a few north pins by up to 95 um.

The 1K derivative's assignments, ``constraints/rudp_sender_1k.pins`` and
``constraints/rudp_channel_1k.pins``, are generated once from release
1.4's by ``make derived-pins`` and are not edited by hand. Every pin
keeps its edge, layer, size and order. North and south pins keep their
x, so the chip reaches the MAC ports, the ring and the test ports at the
same places along the edge, and the north pins follow the north edge
down. West and east pins keep their distance from the north edge, which
leaves them in the strip. Both dies are 75.60 um lower than release
1.4's, so every north, west and east pin sits 75.60 um lower as well.
For example, ``in_valid`` moves from y = 1113.000 um to y = 1037.400 um,
which with the partitions where the plan places them is 5.46 um above
their north edges, as in release 1.4. The derivation stops on a pin that
would leave its edge or overlap another, and ``make check-pins-derived``
fails when a committed assignment differs from what the derivation
gives.

The table gives the pin centres of each port of both tops side by side.
Every pin is 0.2 um wide and 0.72 um long and reaches the die's edge, so
the other coordinate of a centre lies 0.36 um inside that edge: north
pins at y = 1409.58 um in ``rudp_sender`` and y = 1333.98 um in
``rudp_sender_1k``, east pins at x = 4192.44 um in both. The
partitions' pins are not tabled. The derivative's partition has release
1.4's, with its north pins at y = 1001.34 um instead of 1076.94 um. The
table is written from the assignments by ``make pin-table``, and ``make
check-pins`` fails when it differs.

.. begin generated pins

======================= ===== ====== =========================== ==============================
Port                    Edge  Layer  ``rudp_sender`` centres, um ``rudp_sender_1k`` centres, um
======================= ===== ====== =========================== ==============================
``scan_in[4:0]``        north Metal4 x = 1411.200 to 1415.040    x = 1411.200 to 1415.040
``clk``                 north Metal4 x = 1857.600                x = 1857.600
``rst_n``               north Metal4 x = 2039.040                x = 2039.040
``scan_out[4:0]``       north Metal4 x = 2095.680 to 4124.160    x = 2095.680 to 4124.160
``test_mode``           north Metal4 x = 2151.360                x = 2151.360
``ring_out_data[15:0]`` north Metal4 x = 2163.840 to 2195.520    x = 2163.840 to 2195.520
``ring_in_data[15:0]``  north Metal4 x = 2177.280 to 2193.600    x = 2177.280 to 2193.600
``ring_in_valid``       north Metal4 x = 2178.240                x = 2178.240
``ring_out_valid``      north Metal4 x = 2184.000                x = 2184.000
``ring_clk``            north Metal4 x = 2206.080                x = 2206.080
``ring_rst_n``          north Metal4 x = 2234.880                x = 2234.880
``scan_en``             north Metal4 x = 2602.560                x = 2602.560
``mac0_ready``          south Metal4 x = 808.320                 x = 808.320
``mac0_valid``          south Metal4 x = 809.280                 x = 809.280
``mac0_data[31:0]``     south Metal4 x = 810.240 to 870.720      x = 810.240 to 870.720
``mac0_last``           south Metal4 x = 827.520                 x = 827.520
``mac1_ready``          south Metal4 x = 1847.040                x = 1847.040
``mac1_valid``          south Metal4 x = 1848.000                x = 1848.000
``mac1_data[31:0]``     south Metal4 x = 1848.960 to 1909.440    x = 1848.960 to 1909.440
``mac1_last``           south Metal4 x = 1866.240                x = 1866.240
``mac2_ready``          south Metal4 x = 2884.800                x = 2884.800
``mac2_valid``          south Metal4 x = 2885.760                x = 2885.760
``mac2_data[31:0]``     south Metal4 x = 2886.720 to 2947.200    x = 2886.720 to 2947.200
``mac2_last``           south Metal4 x = 2904.000                x = 2904.000
``mac3_ready``          south Metal4 x = 3922.560                x = 3922.560
``mac3_valid``          south Metal4 x = 3923.520                x = 3923.520
``mac3_data[31:0]``     south Metal4 x = 3924.480 to 3984.960    x = 3924.480 to 3984.960
``mac3_last``           south Metal4 x = 3941.760                x = 3941.760
``ack_data[31:0]``      east  Metal3 y = 1160.880 to 1221.360    y = 1085.280 to 1145.760
``ack_last``            east  Metal3 y = 1207.920                y = 1132.320
``ack_valid``           east  Metal3 y = 1212.120                y = 1136.520
``ack_ready``           east  Metal3 y = 1213.800                y = 1138.200
``in_valid``            west  Metal3 y = 1113.000                y = 1037.400
``in_ready``            west  Metal3 y = 1113.840                y = 1038.240
``in_last``             west  Metal3 y = 1114.680                y = 1039.080
``in_data[63:0]``       west  Metal3 y = 1115.520 to 1168.440    y = 1039.920 to 1092.840
======================= ===== ====== =========================== ==============================

.. end generated pins

Clocks
------

``clk`` runs at 120 MHz in functional mode and at 25 MHz in scan shift,
and ``ring_clk`` at 25 MHz in both. The two are asynchronous to each
other, and each is distributed by a separate tree from its port on the
north edge.

The chip should balance its clock to the block's registers, not to the
``clk`` port. The insertion delay from each port to the register clock
pins is given below in ns, in functional mode. Scan shift uses the same
trees and gives the same figures. An arrival is the mean of the early and
late arrival at one pin, with 5% OCV, on the routed netlists of both
levels with their sign-off parasitics (run release-10, flat timing).

======= ============================== ======= ======= =======
Corner  Registers                      Min     Mean    Max
======= ============================== ======= ======= =======
slow    ``clk``, all 11,265            2.135   2.304   2.431
slow    ``clk``, the top's own 1,613   2.135   2.328   2.425
slow    ``ring_clk``, all 147          0.672   0.723   0.738
typical ``clk``, all 11,265            1.342   1.436   1.535
typical ``clk``, the top's own 1,613   1.342   1.469   1.535
typical ``ring_clk``, all 147          0.422   0.454   0.466
fast    ``clk``, all 11,265            0.886   0.955   1.028
fast    ``clk``, the top's own 1,613   0.888   0.980   1.028
fast    ``ring_clk``, all 147          0.274   0.299   0.309
======= ============================== ======= ======= =======

The rows for all ``clk`` registers include the 9,652 of the four
partitions (the 56 spare flops among them), with the partitions'
internal latency. The partition's tree adds 1.343 ns (slow), 0.822 ns
(typical) and 0.532 ns (fast) on average at its own sign-off, with a
spread of 0.201 ns at the slow corner. The top's tree balances the
partitions' registers to its own (the design plan, section Clocks,
resets and modes). In place, the registers of ``u_channel0`` to
``u_channel3`` average 2.285, 2.327, 2.286 and 2.299 ns at the slow
corner, 0.001 to 0.043 ns before the top's own mean, and all ``clk``
registers together spread over 0.296 ns. At the typical and fast corners
the partitions come 0.010 to 0.052 ns before it. ``make clock-balance``
fails when a partition's mean lies more than 0.10 ns from the top's own
at any corner, when all ``clk`` registers spread over more than 0.40 ns
at the slow corner, or when the top's own mean moves more than 0.05 ns
from release 1.3's. The top's own registers reach from 0.193 ns before
their mean to 0.097 ns after it. Every path passes flat timing in both
modes at all three corners (+0.578 ns setup, +0.078 ns hold).

The 36 SRAM clock pins are not registers for balancing. Their clocks are
planned 0.5 ns ahead of the registers around them for the SRAMs' hold,
and arrive at 1.630 to 1.924 ns at the slow corner (release-10).

The block is built for 120 MHz and must not be clocked faster. At the
slow corner its worst path leaves +0.251 ns in the partition (release-10,
about 124 MHz), and the
SRAM read caps any re-timed version of this architecture at about
130 MHz (the design plan, section Speed ceiling).

Port timing
-----------

Each port budget counts from the mean clock arrival at the block's
registers. When the top is signed off with its partitions as views, that
is the mean of the top's own registers. In flat timing it is the mean of
all registers, 0.024 ns before the top's own at the slow corner and
0.025 ns before it at the fast corner (release-10).
Each input is driven by sg13g2_buf_4 and each output loads 10 fF.

The worst slack of each interface in functional mode, from the hand-off's
port timing (release-10, ``make handoff``), which times the top's netlist
under the project's constraints, with the partitions as their timing
views and the top's SPEF scaled to each corner:

===================== ============ ======= ========== ==========
Interface             Clock        Outside Setup,     Hold,
                                   ns      slow, ns   fast, ns
===================== ============ ======= ========== ==========
intake inputs         ``clk``      3.8     +1.309     +0.321
``in_ready``          ``clk``      3.8     +2.240     +0.549
acknowledgment inputs ``clk``      4.2     +2.039     +0.312
``ack_ready``         ``clk``      4.2     +3.016     +0.129
``mac<k>_ready``      ``clk``      5.4     +1.071     +0.287
MAC outputs           ``clk``      5.4     +1.204     +0.192
ring inputs           ``ring_clk`` 16.0    +22.917    +0.069
ring outputs          ``ring_clk`` 16.0    +22.970    +0.102
===================== ============ ======= ========== ==========

The MAC ports have the least setup margin. ``mac2_ready`` has +1.071 ns
and runs through the top's port buffer straight into the partition's pin.
The MAC outputs follow with +1.204 ns at ``mac1_data[5]``. Each of them
leaves a partition's output register, 2.08 ns inside the partition's
budget, and then passes the top's output buffer. The top's sign-off,
with its own parasitics, reads its worst setup path at +1.070 ns, from
``mac2_ready`` into ``u_channel2``'s pin, and its worst path between its
own registers at +1.085 ns (``u_intake.write_enable_q`` to
``u_intake.in_ready_q``).

All minimum delays in the constraints are 0 ns. The block therefore
assumes that the aggregator, the MACs and the acknowledgment source change
their outputs no earlier than the mean clock arrival at the block's
registers. Put another way, with the chip's clock balanced to that mean,
each source needs a minimum output delay (clock to output plus wire) of
0 ns or more, and any clock skew on the chip between the source and the
block counts against it. The ring master and the tester are held to the same
rule. On the outputs, the receivers may need at most 0 ns of hold at the
balanced clock.

The layout flow's last repair, after detailed routing, fixes hold behind
the top's functional inputs (``in_*``, ``ack_*`` and ``mac<k>_ready``,
the last straight into the partitions' pins) with 0.2 ns of extra margin
on its own extraction. The least hold slack at any port, +0.069 ns, is at
``ring_in_data[11]``, which gets no such margin. In flat timing the worst
hold slack of the whole design is +0.078 ns at the fast corner, at the
same input (release-10). An aggregator whose outputs can
change before the mean clock arrival needs delay added on the chip.

Resets
------

============== ============ =========== =========================================
Reset          Domain       Minimum low Release
============== ============ =========== =========================================
``rst_n``      ``clk``      160 ns      two-flop synchronizer in the top, one
                                        register to each partition, and the
                                        partition's pin register (4 ``clk``
                                        edges)
``ring_rst_n`` ``ring_clk`` 160 ns      two-flop synchronizer in the ring
                                        domain
============== ============ =========== =========================================

Both resets are asserted asynchronously and released inside the block,
each through a synchronizer in its domain. They may be asserted alone and in any
order. Both clocks must run while either reset is low, and each reset
must be held low for at least 160 ns (4 ``ring_clk`` cycles), which covers
the ring-to-core crossing. Counting the first rising ``clk`` edge that
sees ``rst_n`` high as edge 0, ``in_ready`` and ``ack_ready`` rise at
edge 4. Counting the first rising ``ring_clk`` edge that sees
``ring_rst_n`` high as edge 0, the ring node ignores a run of ring words
that has a word at edge 2 up to its end, and takes every frame whose
first word arrives at edge 3 or later.

A reset acts only while ``test_mode`` is 0, because ``test_mode`` holds
the asynchronous resets off. The reset pins have no clock relation at the
chip level. Only the wire from each pin to its synchronizer is bounded,
at 2.0 ns.

Start-up sequence
-----------------

After both resets are released, software sets the block up through the
ring node (node 1). A core access that is answered with the error status
means that the core is still in reset. Software then must:

1. Write each channel's addresses, ports, IP fields and TIMEOUT, and
   ACK_PORT in the top if the farm's acknowledgments go to a port other
   than 50000 (0xC350).
2. Write each channel's SESSION with a value that the farm has not seen
   from that channel since its last restart.
3. Optionally write START_SEQ, while the intake is quiet.
4. Set CTRL.enable.

Until step 2, a channel drops every acknowledgment and counts it in
ACK_DROPPED. Fragments that the aggregator sends before the enable are
stored, and their datagrams go out with the values written in steps 1
and 2, because every header is built when its datagram is sent.

The aggregator must expect its first fragment after a core reset to be
dropped, because the intake resynchronizes on the first ``in_last``. A
short dummy fragment is the usual way to start. The ring master keeps one
frame on the ring at a time, because a frame that reaches the node while
it holds an access is dropped.

Test
----

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
25 MHz. The top has five chains, and no chain mixes clocks. Chain k, for
k = 0 to 3, runs from ``scan_in[k]`` through chain k of ``u_channel0``,
``u_channel1``, ``u_channel2`` and ``u_channel3`` in that order, and then
through a quarter of the top's ``clk`` flops to ``scan_out[k]``.
Chain 4 holds the ``ring_clk`` flops.

===== ============ ================= ========= ========
Chain Clock        Partition flops   Top flops Length
===== ============ ================= ========= ========
0     ``clk``      4 x 600           402       2,802
1     ``clk``      4 x 600           402       2,802
2     ``clk``      4 x 600           402       2,802
3     ``clk``      4 x 599           399       2,795
4     ``ring_clk`` none              147       147
===== ============ ================= ========= ========

The lengths are from the scan shift check of both levels, which traces
each chain on the routed netlists and found the counts that placement's
stitch reported. ``make scan-shift`` shifted a pattern through each chain
of the routed netlists of the changed levels in the simulator
(release-24), and the hand-off's read-back did the same on the flat
netlist. A full load takes 2,802 shift cycles, 112.1 us at 25 MHz. The 64
spare flops (14 in each partition, 8 in the top) are outside the chains.
Four of them are the channels' flags of release 1.6, with their scan
inputs and enables tied low, and the other 60 are held in reset with
their data and scan inputs tied low.

The test ports are timed in scan shift (release-10, the hand-off's port
timing, with the top's SPEF scaled to each corner):

================================ ============ ======= ========== ==========
Ports                            Clock        Outside Setup,     Hold,
                                              ns      slow, ns   fast, ns
================================ ============ ======= ========== ==========
``scan_in[0]`` to ``[3]``        ``clk``      4.0     +33.735    +0.253
``scan_out[0]`` to ``[3]``       ``clk``      4.0     +32.826    +0.269
``scan_in[4]``                   ``ring_clk`` 16.0    +22.874    +0.157
``scan_out[4]``                  ``ring_clk`` 16.0    +22.990    +0.203
================================ ============ ======= ========== ==========

``test_mode`` stays at 1 through shift and capture. Both timed modes hold
it constant, so the tester should change it only with both clocks
stopped.

``scan_en`` is timed in scan shift. The tester lowers it after the last
shift edge of a load and raises it again after the capture edge, at the
shift rate. Because the shift mode leaves ``scan_en`` free, the same
timing covers a capture edge at 25 MHz (``scan_en`` at 0 with
``test_mode`` at 1). A capture at the functional clock rate is not timed.

The tester may change ``scan_en`` from 0 to 4.0 ns after the mean clock
arrival at the registers of either clock, as it does the scan inputs, and
the change must reach every scan flop within one shift period. At the
pins this window lies as follows after the rising edge of each clock at
its own pin, with the mean arrival at all registers of both levels (run
release-10, flat timing).

============ ====== ============ ==================
Clock        Corner Mean arrival ``scan_en`` may
                    ns           change, ns
============ ====== ============ ==================
``clk``      slow   2.304        2.304 to 6.304
``clk``      fast   0.955        0.955 to 4.955
``ring_clk`` slow   0.723        0.723 to 4.723
``ring_clk`` fast   0.299        0.299 to 4.299
============ ====== ============ ==================

Over both corners that is 2.304 to 4.955 ns after the rising edge of
``clk`` at its pin, or 2.304 to 4.299 ns after it where the tester raises
``ring_clk`` at the same time. In release 1.3 the same window ran from
2.288 to 4.916 ns, or to 4.235 ns with ``ring_clk`` (release-8). The
layout keeps some margin beyond the window. In the same run the worst
hold slack of ``scan_en`` is +0.581 ns at the fast corner, at one of the
top's own scan flops, and its worst setup slack is +27.213 ns at the slow
corner, at a flop of ``u_channel0``.

The enable's tree is built by plan at placement and kept as built (the
design plan, section Scan enable tree). It reaches 11,348 enable pins
through 1,666 buffers, 266 of them in the top and 350 in each partition,
and no net of it exceeds 0.5 ns of transition at the slow corner
(release-10, ``make scan-enable-slew``). Its insertion delay from the
``scan_en`` pin, the least at the fast corner and the most at the slow
corner, is given below in ns (run release-10, flat timing).

========================== ====== ======= =======
Enable pins of             Pins   Min     Max
========================== ====== ======= =======
the top's own scan flops   1,752  0.686   4.355
the partitions' scan flops 9,596  0.926   5.935
the partitions' pins       4      0.218   2.324
========================== ====== ======= =======

The tree reaches ``u_channel2``'s pin first and
``u_channel0``'s last. Timed alone against its own budget of half the
shift period, the partition's tree takes 0.679 to 3.447 ns from its
``scan_en`` pin, with +15.592 ns of setup slack at the slow corner and
+0.622 ns of hold slack at the fast corner (release-10, flat timing of the
partition alone).

Power
-----

The block's supply pins are its TopMetal2 straps. They run east to west
across the whole die, 4.0 um wide, with VDD and VSS straps alternating.

===== ======== ========== ==================================== =====================
Net   Straps   Width      Centres (y)                          Ends (x)
===== ======== ========== ==================================== =====================
VDD   24       4.0 um     18.00 um, then 56.34 to 1376.34 um   10.08 and 4182.72 um
                          every 60 um
VSS   23       4.0 um     26.34 to 1346.34 um every 60 um      10.08 and 4182.72 um
===== ======== ========== ==================================== =====================

The chip's ring must feed each strap at both ends, on the west and east
edges. The top's IR drop was analysed with ideal supplies at 2 um inside
each end, 48 points on VDD and 46 on VSS (release-10). A feed at one end
only, or at fewer straps, was not analysed. Below the straps, the top's TopMetal1
straps (4.0 um wide, 60 um pitch) stay out of the partitions, whose
supply pins are their TopMetal1 straps, reached from TopMetal2.

Power and static IR drop on the workload at the typical corner
(1.20 V, 25 C), from the sign-off of both levels in release-10. Release
1.3 drew 51.40 mW and 4.93 mW (release-8):

==================== ======== ============ ================= ================= =====
Level                Power    Current per  IR drop, VDD      IR drop, VSS      Limit
                              rail
==================== ======== ============ ================= ================= =====
top with partitions  51.72 mW 43.1 mA      0.53% (6.32 mV)   0.68% (8.10 mV)   1.5%
each partition       4.94 mW  4.11 mA      0.051% (0.611 mV) 0.035% (0.415 mV) 1.5%
==================== ======== ============ ================= ================= =====

The top's power includes the four partitions at 4.94 mW each and the two
FIFO SRAMs at about 9.5 mW each, which are written and read on nearly
every cycle at full intake. It is averaged over the workload's window
from 50,800 to 251,799 ns, with activity from a simulator run without cell
delays, so glitch power is left out. A workload with idle periods draws
less, because most registers now load only when their value changes and
their clocks stop behind 194 clock gates in each partition and 47 in the
top. The requirements allow 3% static IR drop per rail across both
levels and share it as 1.5% per level. The two levels add up to 0.58% on
VDD and 0.71% on VSS. Dynamic IR drop and
electromigration were not checked.

Sign-off's power figure counts the retransmit buffer's SRAMs low. It
weights each SRAM state, such as a write, by the product of its enables'
duty cycles, and the SRAM wrapper ties each port's enables to one net,
so a macro written on 12% of the cycles is counted as if written on
1.4%. Counted once per access (``make macro-power``, on release-12's
sign-off results), each partition draws 8.89 mW and the top with its
partitions 67.56 mW, over the goals of 6.9 and 60.0 mW
(runs/sram_power.rst). A chip's power budget should take these figures.
The IR drop above was analysed at sign-off's figures only, not at
these.

Metal fill
----------

Neither level carries metal fill. Their rows are closed with filler cells
only. Sign-off's DRC check did not check the kit's density rules at
either level, and its report of each level says so (release-10). They were
left out because metal fill is added, and density checked, when the chip
is assembled, not in this block.

The top's strip is mostly empty. Its standard cells cover 18.6% of the
core outside the partitions and SRAMs, against 57.3% in a partition
(release-10), and the rest of its rows are filler cells. The integrator's
fill will therefore be heavy over the strip.

The parasitics behind all timing figures in these notes were extracted
without fill, and no run has seen the capacitance that fill adds. The
flat setup slack is +0.578 ns and the flat hold slack +0.078 ns
(release-10). The chip's timing with its fill in place is the check that
covers this.

The 1K derivative
-----------------

The 1K derivative is a second hard block from the same sources, for a
chip that needs a smaller die. Each partition keeps its retransmit buffer
in one bank of two ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` in place of four
512 x 32 macros, and the block holds 10 SRAMs in place of 18. Its ports,
registers, cycles at the ports, ``REVISION`` (1) and behaviour are release
1.4's, so software and the chip's logic see no difference. Its hand-off
views carry their own cell names (``rudp_sender_1k``, ``rudp_channel_1k``),
so both products can stand in one library, but a chip uses one of them.
Every figure in this section is from run release-12.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 4192.80 x 1334.34 um (5,594,621 um2), 75.60 um lower than
release 1.4's 4192.80 x 1409.94 um at the same width, and the partition
1018.08 x 1001.70 um. The pin table under Pins and edges gives both tops'
pins side by side. South pins (the MAC ports) stand where release 1.4 has
them. North pins keep their x on the lower north edge, and west and east
pins keep their distance from the north edge, so they sit 75.60 um lower.

Clocks
~~~~~~

The derivative's clock latencies are its own hand-off figures and are
not bound to release 1.4's. The insertion delay in ns from each port to
the register clock pins, in functional mode, on the flat netlists with
sign-off's parasitics (flat timing of release-12):

======= ============================== ======= ======= =======
Corner  Registers                      Min     Mean    Max
======= ============================== ======= ======= =======
slow    ``clk``, all 11,005            2.118   2.310   2.438
slow    ``clk``, the top's own 1,613   2.118   2.307   2.436
slow    ``ring_clk``, all 147          0.669   0.680   0.706
typical ``clk``, all 11,005            1.330   1.479   1.562
typical ``clk``, the top's own 1,613   1.330   1.472   1.544
typical ``ring_clk``, all 147          0.419   0.424   0.435
fast    ``clk``, all 11,005            0.882   1.006   1.061
fast    ``clk``, the top's own 1,613   0.882   0.992   1.049
fast    ``ring_clk``, all 147          0.268   0.276   0.282
======= ============================== ======= ======= =======

The top's own mean lies 0.021 ns before release 1.4's at the slow
corner and 0.003 and 0.012 ns after it at the typical and fast corners,
and ``ring_clk`` 0.043 ns before it at the slow corner. The partition's
tree adds 1.280 ns (slow), 0.801 ns (typical) and 0.523 ns (fast) on
average at its own sign-off.

The partitions' registers sit within 0.035 ns of the top's own mean
at every corner, and all ``clk`` registers spread over 0.320 ns at the
slow corner (``make clock-balance-1k``, bound 0.10 and 0.40 ns). Each
1024 x 32 SRAM's clock leads the registers that capture its read data by
0.760 and 0.821 ns at the slow corner, and its read path keeps 0.600 and 0.663 ns of
setup slack (``make read-path``).

Timing, area and power against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From each level's sign-off and from flat timing of both products
(release-12; release 1.4's figures are release-10's, which release-12
reproduced). Port slack is the worst of each interface in flat timing,
setup at the slow corner and hold at the fast one. The power rows marked
per access count each SRAM access once (``make macro-power`` on the same
runs' sign-off results, runs/sram_power.rst).

=============================== ===================== =====================
Figure                          Release 1.4           1K derivative
=============================== ===================== =====================
Die, top                        4192.80 x 1409.94 um  4192.80 x 1334.34 um
Die area, top                   5,911,596 um2         5,594,621 um2 (-5.4%)
Die area, partition             1,096,778 um2         1,019,811 um2 (-7.0%)
SRAMs                           18 of 512 x 32        2 of 512 x 32,
                                                      8 of 1024 x 32
Setup / hold, partition         +0.251 / +0.073 ns    +0.177 / +0.047 ns
Setup / hold, top               +1.070 / +0.069 ns    +0.029 / +0.086 ns
Setup / hold, flat              +0.578 / +0.078 ns    +0.029 / +0.085 ns
MAC outputs, setup / hold       +1.181 / +0.219 ns    +1.272 / +0.157 ns
``mac<k>_ready``, setup / hold  +1.097 / +0.262 ns    +0.789 / +0.341 ns
Power, partition                4.94 mW               5.45 mW
Power, top with partitions      51.72 mW              55.20 mW
Power, partition, per access    8.89 mW               10.12 mW
Power, top, per access          67.56 mW              73.94 mW
Static IR drop, top             0.675%                0.580%
Cell area, partition / top      257,810 / 204,222 um2 243,839 / 206,723 um2
=============================== ===================== =====================

The derivative saves 0.32 mm2 of die for 3.5 mW by sign-off's figure.
Of that power, 2.0 mW is in the partitions, whose two 1024 x 32 macros
draw 1.63 mW against the four 512 x 32 macros' 0.76 mW, and 1.4 mW in
the top's own cells and clock, whose strip is more crowded over the
shorter partitions. Counted once per access (``make macro-power``), the
difference is 6.4 mW, 4.9 mW of it in the partitions, whose two
1024 x 32 macros draw 6.22 mW against 4.55 mW for the four 512 x 32. The
derivative's worst setup path at the top leaves +0.029 ns, against
+1.070 ns in release 1.4: the top's repair after routing runs in a strip
whose global routing reached 181% of the tracks at its tightest spot
(runs/derivative_1_5.rst). The ports keep their budgets, as the table
shows.

Moving from one product to the other
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip that changes from release 1.4 to the derivative, or back, must
redo the following. Nothing else changes: the ports, the protocol, the
register map and the test procedure are the same.

- Floorplan: the block's outline is 75.60 um lower, with the same width.
  The chip's wiring to the north, west and east pins follows them 75.60 um
  down (north pins at y = 1333.98 um in place of 1409.58 um), and the MAC
  ports on the south edge stay where they are.
- Power: the TopMetal2 straps keep their pitch and width, and their
  ends on the west and east edges move with the die. The chip's ring
  must feed them at the new positions, which
  ``signoff/rudp_sender_1k.sources.toml`` lists: 23 VDD straps at 18.00
  um and from 56.34 to 1316.34 um every 60 um, and 22 VSS straps from
  26.34 to 1286.34 um (release 1.4: 24 and 23, up to 1376.34 um).
- Clock: the chip balances its clock tree again, to the derivative's
  own mean register arrival in the table above, and takes the
  derivative's standalone SDC, whose latencies follow it.
- Views: LEF, Liberty at each corner, netlist, SPEF and GDS are replaced
  by the derivative's, whose cells are named ``rudp_sender_1k`` and
  ``rudp_channel_1k``. The chip's timing, antenna check, LVS and IR drop
  run again with them.
- Test: the scan ports are the same, but each partition holds 65
  fewer registers, so the chains through the partitions are shorter and
  the tester's patterns are generated again from the derivative's
  netlist.
