Banchory-RUDP design plan
=========================

Banchory-RUDP is the readout sender of the detector front-end chip.
Event fragments arrive from the aggregator on a 64-bit stream, wait in a
4 KB intake FIFO and are handed whole to one of four identical channels.
Each channel cuts its fragments into UDP datagrams, keeps every datagram
in a retransmit buffer until the DAQ farm acknowledges it, and sends new
datagrams and resends to its link MAC on a 32-bit stream. Selective
acknowledgments come back on one 32-bit stream and are checked and
dispatched by the top. Configuration and status are reached from the
chip's register ring through one ring node. The port and register
behaviour is specified in doc/interface.rst; this document covers the
structure, clocking, floorplan and budgets. Figures come from the
Banchory-RUDP requirements unless a run is named.

Levels
------

The design has two levels in IHP SG13G2. The channel partition
``rudp_channel`` is laid out once and placed four times as
``u_channel0`` to ``u_channel3``, west to east. The top ``rudp_sender``
holds the intake FIFO, the distributor, the acknowledgment receiver, the
ring node and the stations of the long buses. Release 1.5 adds a second
product from the same sources, the 1K derivative, whose partition has
larger and fewer SRAMs (section The 1K derivative). The rest of this
plan describes release 1.4 unless it names the derivative.

===== ========================= ==================================================
Level Unit                      Job
===== ========================= ==================================================
top   ``rudp_intake_fifo``      intake framing and the 512 x 64 FIFO bank
top   ``rudp_distributor``      picks the channel, waits for credits, drives the
                                fragment bus back to back
top   ``rudp_ack_receiver``     checks and dispatches acknowledgments
top   ``rudp_ring_node``        ring node and the ring-to-core crossing
top   ``rudp_bus_station``      one register stage of a long bus
part. ``rudp_segmenter``        datagrams, sequence numbers, payload checksum
part. ``rudp_retx_buffer``      two 512 x 64 banks and their read capture
part. ``rudp_window``           slot states, acknowledgment loop, timeout wheel,
                                credit return
part. ``rudp_scheduler``        resends first, then new datagrams
part. ``rudp_header_builder``   headers, checksums, payload, MAC output buffer
part. ``rudp_channel_regs``     channel registers on the register bus
===== ========================= ==================================================

Clocks, resets and modes
------------------------

============ ===================================== ============ ============
Clock        Where                                 ``func``     ``shift``
============ ===================================== ============ ============
``clk``      core, both levels                     8.333 ns     40 ns
``ring_clk`` ring node, top only, asynchronous     40 ns        40 ns
============ ===================================== ============ ============

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes.
Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at
the slow and fast corners for hold, with 5% OCV on cells and nets. In
``shift`` the port ``test_mode`` is held at 1, and ``scan_en`` is timed as
data to the enable of every scan flop, because the tester switches it
between shift and capture at the shift rate. At the top's port the tester
may change it up to 4.0 ns after either clock, and it must settle at every
flop within one shift period of that change. The partition gives the top
half of the shift period on its own ``scan_en`` pin.

The core reset is synchronized once in the top and reaches each
partition through one register stage, so the four channels and the top
leave reset on the same ``clk`` edge. Inside the partition ``rst_n``
passes one more flip-flop at its pin, which asserts asynchronously and
releases on the next edge. The partition's reset tree therefore starts
at a register and its ``rst_n`` port is timed as a synchronous input.
The ring reset has its own synchronizer in the ``ring_clk`` domain.

The only crossing between clocks is the ring node's four-phase request
and acknowledge. Only the two flags are reset and synchronized; the
address, data and write bit sit in registers without reset and are taken
on the synchronized flag. The constraints bound the crossing paths with
a maximum delay of one ``clk`` period and no hold check.

Every flip-flop is a scan flop, and register banks with an enable are
clock gated through ``rudp_clock_gate`` (sg13g2_slgcp_1, test enable on
``test_mode``). Chains never mix clocks. The partition has four chains.
The top has five: chains 0 to 3 run through chain k of ``u_channel0`` to
``u_channel3`` and then through the top's own ``clk`` flops, and chain
4 holds the ``ring_clk`` flops.

The top's tree balances its own registers to the partitions' registers,
not to the partitions' clock pins. Each timing view of the partition
comes with the mean latency of its registers at that corner, taken with
the SDC's driver on the clock port (1.34 ns at the slow corner in
release-10). The
tree builder balances a partition's pin by the latest path in the view
instead, which is longer, so left alone the partitions' registers come
in early. The top's clock tree stage therefore puts buffers in
front of each partition's clock pin, and the repair stage after routing
takes them out and builds the chain again on the extracted layout. Each
buffer takes the size of ``sg13g2_buf_4``, ``_8`` or ``_16`` that brings
the partition's mean closest to the top's own mean at the slow corner,
and the chain stops once the two agree within 0.04 ns. Arrivals count
as sign-off counts latency, midway between early and late.

The flow extracts the routed layout as sign-off does, in OpenROAD with
the kit's rules, and reads it with the capacitance 12% over nominal at
the slow corner and 12% under it at the fast one. Until release 1.3 the
router extracted at nominal, which read the top's registers 0.12 ns
earlier than sign-off, the partition's latency was taken with an ideal
edge at its clock port, and the balance used the late arrival at the
pin, about 0.05 ns after the midpoint. Together these left
``u_channel1`` 0.16 ns early in release 1.3 (runs/clock_balance_1_4.rst).

The top's gated registers, 1,504 of its 1,613, are balanced after
routing too, ahead of the partitions. A group behind a clock gate whose
mean is more than 0.04 ns late moves its gate to another net of the tree
within 250 um that comes at most 0.2 ns earlier than needed, with
balance buffers for the rest, and an early group gets balance buffers in
front of its gate. The groups do not aim at the mean as built, because
the tree builder's own mean moved by up to 0.17 ns between close builds.
They aim where the top's own mean sits as far inside release 1.3's window
(below) at the slow corner as at the fast one. A balance buffer adds about
2.4 times as much delay at the slow corner as at the fast one, while the
trees built so far scale by 2.37 to 2.51, so the aim splits the
difference. With release-10's tree it leaves the mean 0.037 ns under
release 1.3's at the slow corner and 0.038 ns over it at the fast one. Each
pass counts a buffer by its own delay, because a net whose pins changed
has lost its extracted wire until the next extraction, and the stage
measures again on each new extraction for two more rounds. A trunk wire
that the largest driver cannot take under 0.21 ns gets a repeater halfway
along it. Hold buffers of the earlier stages, which were sized on
placement and global-route estimates that read the top's registers up to
0.24 ns late at the fast corner, come out before the first round, and
hold is repaired afresh on the extracted layout.

The chip balances its clock to the top's own mean register arrival, and
the port budgets count from it, so release 1.4 keeps that mean within
0.05 ns of release 1.3's (2.365, 1.459 and 0.942 ns at the slow, typical
and fast corners). ``make clock-balance`` reads flat timing's clock
tables at the three corners and fails when a partition's mean is more
than 0.10 ns from the top's own, when all ``clk`` registers spread over
more than 0.40 ns at the slow corner, or when the top's own mean leaves
that window.

Memories
--------

All 18 memories are RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77
um, every pin on the bottom edge, supply on Metal4), joined in pairs by
``rudp_sram_bank`` into 512 x 64 banks with port A for writes and port B
for reads. The intake FIFO uses one bank and each partition two.

At the slow corner a macro's clock-to-output is 6.6 ns, 6.9 ns with OCV,
which leaves about 0.8 ns of the period after uncertainty and the
capture flop's setup. Read data is captured by flip-flops next to the
macro pins with no logic between, and bank selection happens a cycle
later. The macro inputs need about 1 ns of hold at the slow corner, so
each macro's clock pins are planned about 0.5 ns ahead of the registers
that drive and capture them. The macro has no read-write conflict
handling, and the design never reads the word that it writes in the same
cycle.

Speed ceiling
~~~~~~~~~~~~~

The SRAM read sets the highest clock that this architecture can reach.
The kit's SRAMs take 4.96 ns (1P 512x8) to 9.37 ns (1P 8192x32) from
clock to read data at the slow corner, at the smallest slew and load of
their Liberty tables, and the 2P 512x32 used here takes 6.56 ns. In the
routed partition of release-5 the path reads as follows at the slow
corner (sign-off's derates, the flow's extraction):

================================================================= ========
Part of the read path                                             ns
================================================================= ========
clock to ``B_DOUT``, 5% late derate                               6.911
capture flop's setup                                              0.323
clock uncertainty                                                 0.250
sum, with the SRAM and its capture registers on one clock arrival 7.484
================================================================= ========

With the clocks balanced this is a ceiling of 134 MHz, and about
130 MHz once a layout's skew and wire are allowed for. The SRAM clock
pins run 0.5 to 0.8 ns ahead of their capture registers for the macro
inputs' hold, which gives the read path +1.40 ns at 120 MHz, but that
lead is taken from the address and write-data paths and cannot grow
without limit. The logic paths are not the bound. The partition's worst
path has +0.180 ns at 120 MHz today (about 122 MHz), and it and the
other deep paths could be pipelined again, except the one-cycle window
loop, which would need to be redesigned for depth. A faster grade would
therefore have to spread every SRAM read over two cycles, with two
interleaved banks read on alternate cycles in the retransmit buffer and
the intake FIFO. That doubles the SRAMs, adds a cycle to each read and
does not fit the present outline, so no faster grade is planned.

Acknowledgment latency
----------------------

An acknowledgment must reach the window of any channel within 7 cycles
of its last word at the pins. Edge 0 takes the last word at the pins.

==== ================== ==================================================
Edge Where              Work
==== ================== ==================================================
1    ack receiver       last word registered
2    ack receiver       checksums folded and compared, header checks
3    ack receiver       verdict, bitmap aligned, channel decoded, dispatch
4    bus station        middle of the die
5    partition          ``ackd_*`` registered at the pins
6    partition          window state written
==== ================== ==================================================

This leaves one cycle in hand, which is kept for a second station if the
flat slack of the dispatch bus needs one.

Port budgets
------------

The top's budgets count from the mean clock arrival at the registers,
with sg13g2_buf_4 driving every input and 10 fF on every output. After
the 0.25 ns setup uncertainty the block keeps, inside:

============================ =========== ===========================
Interface                    Outside     Inside the block
============================ =========== ===========================
intake (west)                3.8 ns      4.28 ns
acknowledgments (east)       4.2 ns      3.88 ns
MAC ports (south), each way  5.4 ns      2.68 ns
ring (north, ``ring_clk``)   16 ns       23.75 ns
============================ =========== ===========================

The partition gives the top 5.5 ns of the cycle on every north port, each
way, which leaves the partition 2.58 ns from or to its pin register. On
the MAC port the top keeps 0.6 ns beyond the MAC's 5.4 ns for its port
buffer and the wire to the partition's pin, so the partition is
constrained at 6.0 ns each way and has 2.08 ns inside. The path from
``mac_ready`` to the output buffer's load select is held to 1.5 ns
inside the partition, setup uncertainty included, which is an input delay
of 8.333 - 1.5 = 6.833 ns and leaves 1.25 ns of logic and wire. The top
then has 1.433 ns beyond the MAC's 5.4 ns for its port buffer and wire.

Transition limits
-----------------

Both levels set two transition limits in every mode, in their
``*.ports.sdc``: 1.0 ns on data, about 12% of the 8.333 ns period, and
0.23 ns on clock paths. The library alone would allow 2.5 ns. Both limits
hold at every corner, so the slow corner decides them.

The clock path limit comes from sign-off's clock check, which holds the
register clock pins to 150 ps at the typical corner. The kit's clock
buffers switch about 1.5 times slower at the slow corner than at the
typical one. For example, sg13g2_buf_8 with a 0.17 ns input and 0.31 pF
gives 0.258 ns at slow, 0.168 ns at typical and 0.109 ns at fast, so
150 ps at typical is 0.23 ns at slow. A clock pin that meets the limit at
the slow corner then meets sign-off's check. The tree builder would take
the limit as its own target. It gets 0.22 ns instead, because sign-off's
slow corner reads the long nets of the top's trunk up to 1.22 times
higher than the flow does (run g1-limits-5). The routed trees of release 1.2 (run
release-5, sign-off's extraction, worst pin of the clock network) show
what the limit asks for:

============== ========= =========== ======== ==================================
Level          slow      typical     fast     Worst pin
============== ========= =========== ======== ==================================
partition      0.172 ns  0.109 ns    0.076 ns a leaf buffer's input
top            0.560 ns  0.408 ns    0.316 ns the FIFO SRAM's clock buffer input
============== ========= =========== ======== ==================================

The partition's tree already met the limit. The top's did not, because
its SRAM clock buffers were hung on tree nets after the tree was built,
and one of them on a 0.52 pF net behind an sg13g2_buf_8. The clock tree
stage now takes a tap whose net would then exceed 0.18 ns on the
placement estimate only when no other tap serves, and post-route repair
resizes the tree's own buffers and inverters until their loads see
0.19 ns on the flow's extraction. In run g1-limits-9 the worst clock
network pins read 0.195 ns (partition) and 0.207 ns (top) at slow, and
sign-off's register clock pins 122 and 129 ps at typical.

In ``shift`` the 1.0 ns data limit also covers ``scan_en``. The placement
stage sizes its tree for 0.5 ns on the placement estimate, with no load
more than 1 mm from its driver, because at 2 mm the port buffer's own
net stays above 0.5 ns at the largest buffer. On the routed trees of
release 1.2, sign-off's slow corner read the slowest enable nets up to
1.22 times higher than the placement estimate and 1.16 times higher than
the flow's extraction, so 0.5 ns becomes about 0.6 ns at sign-off.
Post-route repair only resizes the tree's cells, to 0.52 ns on the flow's
extraction, and never adds or removes one. ``test_mode`` is held in both
modes, so no repair computes its slew, while sign-off's electrical check
does. Post-route repair resizes its buffers to 0.8 ns with the case
analysis lifted.

Floorplan
---------

The die is a rectangle of about 3:1. The four partitions stand in a row
along the south edge, ``u_channel0`` at the west, all in orientation R0,
with plain channels of 20 um between them. Their MAC pins face the south
edge, where five rows hold the top's port buffers. Above them a strip
across the whole width holds the top. At its west end the two FIFO
macros lie side by side against the north edge with their pins facing
south, with the intake logic below them and the intake pins on the west
edge. The distributor sits just east of the macros, the acknowledgment
receiver at the east end beside its pins, the ring node in the middle of
the north edge under the ring pins, and the bus stations along the
strip's floor midway across their buses. The floorplan script holds each
of these units in a region, which guides global placement. The regions
are removed before legalization, because the legalizer keeps a region's
rows for its own group and would move the unit's ungrouped logic and
buffers out of it.

The top's rows are cut every 250 um with a gap of 4.8 um. An uncut row
of the strip is one NWell and one tie strip over the die's length, on
which the kit's flat NWell and latch-up DRC rules took hours
(runs/row_cuts.rst). The rows in the 20 um side margins beside the
partitions take no cells, because they are far from every unit, but
they stay, since their rails join the south rows' supply to the strip's.

Inside a partition the four macros form two facing pairs in a column on
the west side, one pair per bank, so that each bank's pins and read
capture registers share one channel between its two macros. The
partition is taller than the column, and the extra height is a band of
logic along the north edge over the column. The logic column on the east
side runs from the north pins (segmenter, acknowledgment and register
ingress) through the window and scheduler to the header builder and the
MAC pins at the south. All 216 north pins stand over that column.

Compact outline
~~~~~~~~~~~~~~~

Release 1.0 took the partition's height from its SRAM column (1009 um),
and four partition widths then set the die's height at 3:1. That left a
strip of 454 um, three quarters of it fill. Release 1.1 keeps the same
RTL, the same 52% starting utilization and the same area goal of the
partition, and makes the partition taller and narrower, so that the
strip and the die shrink.

The starting utilization is the synthesized, scan-inserted cell area
over the core area less the macros and their halos. Release 1.3's enables
add gates and one checksum register, so the partition's cells take
220,108 um2 on the same outline, a starting utilization of 53.3%, and
the floorplan aims at 0.53. For release 1.1::

    core area = cell area / 0.52 + 4 x (695.49 x 229.77) um2
              = 214,507 / 0.52 + 639,211 = 1,051,724 um2

The partition's width W is set. Its core is W less two 10.08 um
margins, and its core height is the core area over that width, rounded
up to whole 3.78 um rows, or down by one row where the die (core plus
two 11.34 um margins) would exceed its area goal of 1,098,300 um2. With
the top's margins (20 um at each side, 10.08 um edges, five 3.78 um rows
along the south edge and 11.34 um at the top and bottom) and a strip S
from the partitions' top edge to the die's edge::

    die width  = 4 W + 3 x 20 + 2 x 20 + 2 x 10.08 um
    die height = H + S + 5 x 3.78 + 11.34 um, rounded to rows

For W = 1018 um this gives a partition of 1018.08 x 1077.30 um
(1,096,778 um2, 51.9%) and a die of 4192.80 x 1409.94 um
(5,911,596 um2, 2.97:1) at S = 302.4 um. The top's area goal of
5,950,000 um2 admits a strip of up to about 312 um at that width.

The partition's width was chosen by placement and global-route trials
(runs/compact_outline.rst). At 1018 um the logic band gives the ingress
logic room beside its pins, and the window loop had +1.10 ns after
global routing, against +0.68 ns in the 1088 um outline. At 1011 um
the router's overflow gathered in the narrower east column. At 1025 um
the top would keep no more than about 305 um of strip.

The strip's height follows from the FIFO macros. They block Metal1 to
Metal4, and every net to ``u_channel0``'s north pins (about 214) comes
from the east. With the macros at the north-west corner those nets pass
under the second macro, in the 61 um left below it at a 300 um strip,
together with the macros' own pin wiring. The other arrangement, each
macro over the SRAM column of one of the first two partitions, where no
partition pin lies, spreads the intake and distributor over 1.7 mm and
failed global routing under the second macro's pin row at the same
strip. The corner arrangement routed, with a tightest gcell of 117% at
global route and no violation after detailed routing. Turning the
partition's SRAMs (R90) was not tried: a turned column with its pin
channels is 985 um wide and leaves no room on the south edge for the 35
MAC pins below a width of about 1030 um.

Release 1.0 is kept at its commit, with its outline of
1088.16 x 1009.26 um and 4473.12 x 1493.10 um and its top area goal of
6,679,000 um2.

RTL freeze
~~~~~~~~~~

The RTL was frozen at the first full pass to GDS (runs/back_end.rst) and
is unchanged in release 1.1. The die areas are held as goals of each
level's sign-off. A later RTL change needs a reason from a report, a
review or a failing test.

Pin assignment
~~~~~~~~~~~~~~

Up to release 1.3 the floorplan placed each pin from the placement of
its logic, within a fixed stretch of its edge, so every new base moved
pins. Release 1.3 moved ``clk`` 450 um and the MAC ports by up to 11 um,
and the chip's wiring to the block would have had to follow. From
release 1.4 the pins of both levels are a fixed assignment, one file a
level (``constraints/rudp_sender.pins`` and
``constraints/rudp_channel.pins``). Each row gives a pin's name, layer,
edge, centre and size in um, exact to the DEF's grid of 0.001 um::

    clk                Metal4  north  1857.600  1409.580  0.200  0.720

``scripts/pin_assignment.py`` wrote both files once from release 1.3's
final DEFs (run release-8). The floorplan places every pin where its row
says, fixed, and places no pin by itself. It stops when a port of the
netlist has no row or a row names no port, and when a pin lies outside
its stretch of edge. In the partition every pin must stand over the
logic column. In the top the intake must stay below the FIFO macros,
each MAC stream under its partition, the ring in the middle of the north
edge and the other north pins east of the FIFO macros. The partition's
pins are fixed the same way, because the top's bus stations are placed
against them from the partition's abstract and all four instances must
keep them at the same place. Supply pins have no rows. They are the
power grid's straps, which the grid scripts place on their own pitch.

A pin moves only by a change to its row, with the reason in the same
commit, and the integration notes then name every pin that moved against
the last hand-off. Moving ``clk`` one Metal4 track east, for example,
changes its x from 1857.600 to 1858.080 um, and the notes give its old
and new centre and why it moved.

``make check-pins`` compares every signal pin of both built levels with
their assignments, on the routed DEF once a level is routed and on the
placed one before that. It prints each pin that is missing, has no row,
moved, changed its layer, size or edge, or is not fixed, and ends with
one verdict line a level. It also fails when the integration notes' pin
table is not the one that the top's assignment gives (``make pin-table``
writes it). The check is one of the project's checks in a sign-off run,
and CI runs it on the placed partition with the floorplan checks. Its
cases in ``tests/cases/check_pins`` fail on a missing, an extra, a
moved, a relayered and an unfixed pin and on a stale table, and pass a
good layout.

Long buses
----------

No bus passes through a partition, so the partitions need no feedthroughs
and the four instances stay identical. The long buses run east-west in
the strip on Metal3 and Metal5, with repeaters in the strip's rows, and
drop to the partitions' north pins on Metal4. No signal wire of the top
crosses a partition: the top's global route has no TopMetal2 capacity
over them, because a wire there would couple into the partition's own
TopMetal1 wires, which neither level's extraction sees, and would make
one instance's surroundings differ from the others'.

==================== ============================== ==================== ===========================
Bus                  From, to                       Width                Register stages
==================== ============================== ==================== ===========================
fragment bus         distributor (west) to all      64 data, last,       source register, one
                     four partitions                4 valids             station in the middle
acknowledgment       receiver (east) to all four    8 + 32 + 16,         dispatch register, one
dispatch             partitions                     4 valids             station in the middle
credit returns       each partition to the          4 x 6                one station
                     distributor
register bus         ring node to each partition    39 out and 4 valids, one station each way
                     and back                       4 x 33 back
core reset           top synchronizer to each       4                    one register per partition
                     partition
==================== ============================== ==================== ===========================

No register-to-register segment is longer than about 2.5 mm. Left alone,
the placer pulls a station next to its source, which leaves the far
segment over 3 mm long, so the top's floorplan holds each station in a
400 x 60 um box centred on its bus's span, from where the source's logic
goes to the farthest partition pin that the station serves. Boxes stand
in two bands along the strip's floor. A box that would need a third band
shares the box that it overlaps most, and a box that falls in a unit's
region joins that region. For the fragment bus the span runs from the
``frag_*`` pins of ``u_channel0`` (772 um) to those of ``u_channel3``
(3887 um), so its station sits at x = 2329 um. The longest segment of any
bus is 1.94 mm, on the register bus out (run release-4). The flat slack of each bus is reported by
``make flat-timing`` and the bus plan (doc/bus_plan.rst).

Repair after routing
--------------------

Timing is repaired for the last time on the routed, extracted layout of
each level (``flow/eco.tcl``), in both modes at both corners. The stage
also gives the registers behind the top's functional inputs 0.2 ns of
extra hold margin, so that flat timing keeps the 0.1 ns that the SRAM
inputs have (runs/eco_stage.rst). The neighbours' earliest output change
is bounded only at the mean register arrival, and the intake registers
sit behind a clock gate that clocks them later than that mean.

Scan enable tree
----------------

``scan_en`` reaches every scan flop of both levels, 2,377 in each
partition and 1,752 in the top, and the kit's fanout limit of 8 binds it
as it binds the clock tree. The placement stage builds the tree by plan
and no later repair changes it (runs/scan_enable_tree.rst). Each level of
the tree groups the loads below it into eights by location, with a buffer
at each group's centre:

===================== ================== ==================
Level of the tree     Partition          Top
===================== ================== ==================
Leaf buffers          2,377 / 8 -> 298   1,752 / 8 -> 219
Second level          298 / 8 -> 38      219 / 8 -> 28
Third level           38 / 8 -> 5        28 / 8 -> 4
Trunk buffers         none               2
Port buffer           1                  1
Cells                 342                254
===================== ================== ==================

The partition's port buffer drives its five third-level buffers. In the
top, the four third-level buffers and the four partitions' pins would be
eight loads on one net across the 4.2 mm strip, so a trunk buffer on each
side of the port takes those on its side, and no load lies more than 2 mm
from its driver. The whole design then has 4 x 342 + 254 = 1,622 buffers. An
enable pin in a partition is six levels from the top's port (port buffer,
trunk buffer and the partition's four), and one in the top five.

The shift period is 40 ns. The tester changes ``scan_en`` up to 4.0 ns
after the clock at the top's port, and every pin must settle within one
period of that change, so the tree may take about 35 ns once the flop's
setup time and the 0.25 ns uncertainty are paid. The partition's pin may
change 20 ns after the partition's clock, which leaves its own tree about
19 ns. At the slow corner a level of the tree costs about 0.5 ns, so the
partition's four levels take about 2 ns and the top's trunk about 1 ns
more. Run scanen-1 gave 1.15 to 2.05 ns in the partition alone, 0.87 to
1.19 ns from the top's port to the partitions' pins and 1.95 to 3.43 ns
from the port to every pin, a tenth of the budget, with +30.1 ns of flat
setup slack.

For hold the tester may change ``scan_en`` right at the mean clock
arrival of the registers, so the tree's delay to a pin must cover how
late that flop's clock comes, the hold time and the 0.05 ns uncertainty.
Since every pin sits at the same depth, the shortest delay at the fast
corner is 0.43 ns in the partition alone and 0.76 ns flat, which leaves
+0.41 and +0.62 ns of hold (run scanen-1). No delay cell is needed. Should
one be, it goes right after the port buffer, where one cell delays every
pin alike.

Release 1.3 holds ``scan_en`` to the 1.0 ns data limit in shift (see
Transition limits), so each net of the tree is sized for 0.5 ns on the
placement estimate and no load lies more than 1 mm from its driver. The
tree grows to 350 buffers in each partition and 266 in the top, 1,666 in
all (release-8), and its insertion at the slow corner to 1.83 to 3.45 ns
in the partition alone and 1.98 to 6.00 ns from the top's port to every
pin, a sixth of the shift budget (+27.2 ns of flat setup slack). The
port-to-pin depth is no longer the same for every pin, so hold in shift
is read from flat timing rather than from the depth (+1.91 ns at the
slow corner).

Spare cells and the revision number
-----------------------------------

Release 1.2 leaves room for metal-only changes at both levels. Spare
cells are made after global placement, among the logic that a change
would touch, and are kept unchanged through every later stage. The top
also holds the revision number in metal (``CONFIG[15:8]``).

A cluster holds 14 cells and the tie cells that feed them:

==================== ===== ===========================================
Cell                 Count Inputs tied low
==================== ===== ===========================================
sg13g2_nand2_2       2     A, B
sg13g2_nor2_2        2     A, B
sg13g2_inv_2         2     A
sg13g2_and2_2        1     A, B
sg13g2_or2_2         1     A, B
sg13g2_xor2_1        1     A, B
sg13g2_mux2_1        1     A0, A1, S
sg13g2_a21oi_1       1     A1, A2, B1
sg13g2_o21ai_1       1     A1, A2, B1
sg13g2_buf_4         1     A
sg13g2_sdfrbpq_1     1     D, SCD, SCE, RESET_B (CLK on ``clk``)
==================== ===== ===========================================

That makes 30 tied inputs. The kit's fanout limit is 8, so each cluster
has four sg13g2_tielo cells, with 8, 8, 8 and 6 loads, and each tie cell
sits next to the gates it feeds. Every output is left open. A change in
metal lifts an input off its tie and joins it to the new logic. The
cells start in rows about 24 um long around the cluster's anchor, and
after legalization every cluster lies within 35 um (the limit is 50 um).

Instances are named ``spare_cKK_KIND_N`` (``spare_c03_nand2_1``,
``spare_c03_flop_0``), tie cells ``spare_cKK_tie_N`` and their nets
``spare_cKK_tie_N_net``. A tie net can't take its cell's name, because
a Verilog module holds wires and instances in one name space and a
netlist reader refuses the pair.

How many
~~~~~~~~

We aim at about 2% of each level's logic cells after synthesis:

============ =========== ==== ======== ============ =================
Level        Logic cells 2%   Clusters Spare cells  With tie cells
============ =========== ==== ======== ============ =================
rudp_channel 8,568       171  14       196 (2.3%)   252 (2.9%)
rudp_sender  4,722       94   8        112 (2.4%)   144 (3.0%)
============ =========== ==== ======== ============ =================

In the partition 2% is 12.2 clusters, and we take 14. The top's count
follows from where its clusters must stand: two in each of the three
unit regions and one in each of the two bands of bus stations. The
settings give these counts (``spare_clusters``,
``spare_region_clusters``, ``spare_band_clusters``) and the mix
(``spare_mix``). No coordinate is typed in.

Where
~~~~~

A spare gate is useful only near the logic that a change touches, so the
clusters follow the logic. In the partition the placed logic cells are
split into the band over the SRAM column and the east column, and the
clusters are shared in proportion to the cells of each (866 and 7,699
in run spares-1, which gives 1 and 13). The cells in the channels
between the SRAMs serve the macro pins and get no cluster. In the top
each unit region counts the cells of the units it holds (fifo_side,
ack_side, ring_side), and the station regions are grouped into bands by
their floor. Within an area the cells are cut in two across the longer
side of their box, in proportion to the clusters on each side, until
each part has one cluster. The cluster's anchor is the logic cell
nearest the median of its part, so that it starts on rows that the logic
uses. The first metal-only change (release 1.2.1) needs about 8 gates
in the acknowledgment receiver, which the two ack_side clusters hold.

The spare flop
~~~~~~~~~~~~~~

The tree's leaves are at the fanout limit of 8, so a flop can't be hung
on the tree later without changing it. The spare flop's ``CLK`` is
therefore on the core clock net ``clk`` when the tree is built, and the
tree builder takes it as a sink like any other register. A flop that is
marked untouchable stops the tree builder, so the spare flops stay free
through the tree and its repair, and the clock tree stage makes them
untouchable and fixes them afterwards. The gates and tie cells are
untouchable from the moment they are made and are fixed once legalized.

We hold the flop still by tying ``D``, ``SCD``, ``SCE`` and ``RESET_B``
low. It then sits in reset from power-up, needs no clock edge or reset
pulse to reach a known state, and only its clock pin toggles. It is left
out of the scan chains. A chained flop has its ``SCD`` and ``Q`` on the
chain, so a change that takes it into use would have to restitch the
chain in metal and change a chain length that the test patterns assume.
Outside the chains a change lifts ``D`` and ``RESET_B`` off the tie, and
the new register is a plain flop with ``SCE`` low, which loses a little
coverage that the change must state. The floorplan check, the scan shift
check and the flat scan enable check count the spare flops apart by
name, and fail a spare flop whose pins are not tied low.

The revision cells
~~~~~~~~~~~~~~~~~~

``rudp_revision`` puts a tie-high and a tie-low cell under ``u_revision``
for each bit of ``REVISION`` (``u_revision.g_bit[3].u_high`` and
``u_revision.g_bit[3].u_low``). At revision 0 each tie-low is connected
and each tie-high is open. Synthesis keeps all 16. The layout would
lose them twice: the scan stage removes tie cells that drive nothing (the
eight tie-highs) and tie repair in placement replaces every connected
tie cell with a new one next to its load (the eight tie-lows). The top's
floorplan therefore makes the 16 cells and their nets untouchable as soon
as the netlist is read, and both steps leave untouchable cells alone.
``u_revision`` is held in the ring node's region with ``u_ring_node``,
and its cells are fixed after placement. The floorplan check requires,
in the placed and the routed DEF, all 16 cells placed and fixed in that
region, with exactly one cell of each pair connected. Because the
legalizer runs after the regions are removed, a cell may stand up to a
row beyond the region's box, and the check allows 4 um.

Reaching the pins
~~~~~~~~~~~~~~~~~

A change in metal lands on a spare or revision pin through a Via1 and
Metal2, so no other net's Metal2 may lie over those pins. The detailed
route first routes the nets on them alone: the tie nets, the clock leaf
nets of the spare flops and the nets of the revision cells. Every later
routing pass, the post-route repair's included, has a Metal2 obstruction
over each Metal1 rectangle of those pins, with the pin's own wiring and
0.24 um around it cut out, and the obstructions are removed before the
stage saves its database. ``make spare-access`` checks the final DEF of
each level and fails on any other net's Metal2 over such a pin or on an
obstruction left behind (runs/spare_access.rst).

Power recovery
--------------

Release 1.3 spends a new mask set on workload power. It behaves exactly
as release 1.2.1, whose reserved-flag check is now in the RTL, and it
keeps the outline, the clock and every limit of release 1.2. The goals
are sign-off's workload power at the typical corner: 6.9 mW for the
partition and 60.0 mW for the top with its four partitions.

Where the power went
~~~~~~~~~~~~~~~~~~~~

Release-5 drew 9.00 mW in each partition and 70.25 mW in the top with
its partitions (runs/power_analysis.rst):

============================ ============ ============= ============ =========== ==========
Part                         Registers    Clock buffers Clock gates  SRAMs       Other
============================ ============ ============= ============ =========== ==========
partition, 9.00 mW           4.04 mW      2.12 mW       0.19 mW      1.25 mW     1.41 mW
top's own cells, 34.26 mW    7.70 mW      2.83 mW       0.07 mW      19.08 mW    4.59 mW
============================ ============ ============= ============ =========== ==========

A flop whose clock runs every cycle takes about 5.2 uW, and a gated one
that seldom loads well under 1 uW. The partition had 588 flops without a
gate, 3.14 mW, and 504 of them (2.40 mW) held their value on more than
nine cycles in ten: the header builder's checksum stages, the window's
slot vectors and the pin registers of the register bus and the
acknowledgment dispatch. The fragment capture loaded every word of the
shared bus, though only one channel in four takes it. In the top, 505 of
637 ungated flops (1.90 mW) held: the data registers of the bus
stations, the credit counters and the FIFO's counts. The FIFO's two
SRAMs are written and read on every cycle at full intake, so their
19 mW is the workload's floor.

The goals
~~~~~~~~~

Gating about 70% of the partition's ungated register power and a third
of its clock buffers' power saves about 3.2 mW, to about 5.8 mW. The
same at the top's idle units saves about 2 mW, and the top with its
partitions then comes to about 4 x 5.8 + 19.08 + 13.2 = 55.5 mW. The
goals keep a margin over that estimate: 6.9 mW for the partition (23%
under release 1.2.1) and 60.0 mW for the top with its partitions (15%
under). With every partition at its goal, the top's own cells must come
down by 1.85 mW, which the estimate covers.

Enables
~~~~~~~

Synthesis turns a register enable of four bits or more into an
``sg13g2_slgcp_1`` clock gate, so the work is in the RTL. Each enable is
the OR of every event that writes the register, read from the
register's own next-state logic. The window's ``armed`` vector, for
example, loads on a wheel tick, on ``read_end`` and on an
acknowledgment, because its next state names all three; an enable on
the acknowledgment alone would never queue a resend. The header
builder's checksum stages load once a datagram: the first on the cycle
that fetches the slot's fields, and each later one a cycle after the
one before, from a 4-bit shift register, so that the checksums are ready
exactly as before, one cycle ahead of word 6. Pin registers that carry
data only with a valid (fragments, acknowledgments, register writes)
load only with it. At the top the bus stations' data loads only with a
valid bit, the acknowledgment word only when taken, and the credit
counters and FIFO counts only on their events. Every SRAM port was
already enabled only for an access. The enables' mutants are run through
the testbench by ``make enable-mutants`` (runs/power_rtl_channel.rst and
runs/power_rtl_top.rst).

Clock gates in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

A gate sees its clock ahead of its registers by the depth of the
subtree below it: about 0.23 ns at the fast corner for four levels, and
twice that at the slow one. That lead comes off the enable's slack once
the tree is built. We therefore time enables with each gate's lead added
to its setup uncertainty from placement on, clone a gate whose enable
has under 1.5 ns of slack after placement repair (one clone a leaf
cluster of eight, placed at its registers), and leave a group ungated by
listing it in the level's settings where the lead would cost more than
its path has. Cloning every gate would cut the largest lead from 0.78
to 0.51 ns, but each clone's latch clocks every cycle and adds a sink to
the free-running tree, which cost the partition 0.87 mW in a trial
(runs/clock_gating.rst). The builder's ``slot`` register stays ungated:
it launches the paths into the checksum registers, which load every
word, and behind its gate it reached the clock about 0.11 ns after them.
``make clock-gates`` reports each gate's registers, enable slack, lead
and the skew of its registers against the mean after the tree and after
routing, and fails on a gate whose enable slack is negative with the
tree's clocks, that is whose slack before the tree was below its lead.

Power
-----

The partitions carry their grid on Metal5 (horizontal) and TopMetal1
(vertical). Metal5 straps cross the macros to reach their Metal4 supply
pins, and the partition's supply pins are its TopMetal1 straps. The top
has its grid on TopMetal1 and TopMetal2, keeps TopMetal1 out of the
partitions, and reaches their pins from TopMetal2. Where a TopMetal2
line is wider than 5 um and runs beside another for more than 50 um the
two are at least 5 um apart. Static IR drop is shared as 1.5% per rail
in each level, with the top fed at the ends of its straps on the die's
edge.

Verification
------------

The specification, the Python reference model (``model/``) and the two
protocol models (doc/protocol_models.rst) came before the RTL. The
top-level testbench (tb/README.rst) was written from the specification
alone and checks at the ports. Interface assertions are written once per
boundary and bound on both sides of it (tb/assertions/README.rst),
as reversible interface blocks in the sense of "Double the Return from
your Property Portfolio: Reuse of Verification Assets from Formal to
Simulation" (section "Reversible FV interface blocks"); the same run measures the acknowledgment latency at all four
channel positions. Sign-off runs with ``signoff/rudp_channel.toml`` and
``signoff/rudp_sender.toml``; flat timing across both levels, the scan
shift through every chain, the four-state check after reset, the
TopMetal2 spacing and the clock slew are the project's own scripts
(``mk/checks.mk``).

The 1K derivative (release 1.5)
-------------------------------

Release 1.5 adds a second product for chips that need a smaller die.
In the 1K derivative each channel's retransmit buffer is one 1,024 x 64
bank built from two RM_IHPSG13_2P_1024x32_c2_bm_bist macros, where
release 1.4 has two 512 x 64 banks of two 512 x 32 macros each. A slot's
words sit at address ``{slot, word}``, so the bank select and the second
set of capture registers go away. Read data is still captured by
flip-flops next to the macro pins with no logic between. The intake
FIFO, the other units, the ports and registers and the timing at the
ports in cycles are those of release 1.4, and both products read the
same ``REVISION``.

Both products are built from the same sources and flow scripts. The
derivative's levels are ``rudp_channel_1k`` (partition) and
``rudp_sender_1k`` (top), and these names are used for its design
descriptions, settings, limits, pin assignments, sign-off
configurations, build folders and hand-off views. The modules keep the
names ``rudp_channel`` and ``rudp_sender``, because the testbench and
its interface assertions instantiate and bind to them. The derivative
runs the locked testbench unchanged.

``rudp_sram_bank`` takes its depth as a parameter of each instance. The
intake FIFO always passes 512. The retransmit buffer passes the package
constant ``RETX_SRAM_WORDS``, which is 1024 when ``RUDP_RETX_1K`` is
defined and 512 otherwise. Both of the derivative's design descriptions
define it. The derivative's top, and with it the bench, coverage and
mutants run on that top, therefore has the 1K buffer and a 512-word FIFO.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,024 x 32 macro is 685.49 x 385.37 um. Like the 512 x 32 it has
every pin on the bottom edge and its supply on Metal4, and the kit gives
both the same setup and hold tables. Each address bus has one more bit.
The timing figures below are the kit's Liberty values at the smallest
input slew and load, the later of rise and fall. The energies are the
clock pin's internal power for a write on port A and a read on port B at
the typical corner. Halos are 5 um wide on each side.

========================================= ====================== ======================
Memory                                    Release 1.4            1K derivative
========================================= ====================== ======================
Retransmit buffer, each partition         2 banks of 512 x 64,   1 bank of 1,024 x 64,
                                          4 macros of 512 x 32   2 macros of 1024 x 32
SRAMs in the block                        18                     10
Macro and halo area, each partition       4 x 695.49 x 229.77    2 x 695.49 x 395.37
                                          = 639,211 um2          = 549,952 um2
Clock to read data, slow / typical / fast 6.56 / 3.90 / 2.39 ns  7.41 / 4.42 / 2.72 ns
Energy of a write / a read, typical       42.3 / 36.0 pJ         58.9 / 48.3 pJ
========================================= ====================== ======================

The 1K macro thus costs 39% more energy per write and 34% more per read.
The derivative's 10 SRAMs are the FIFO's two 512 x 32 macros and two
1024 x 32 macros in each of the four partitions.

Departure from the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative departs from the requirements in its memories and
nowhere else. The requirements ask for each channel's retransmit buffer
to be four 512 x 32 macros in two 64-bit banks, and for 18 SRAMs in the
block. The derivative has one bank of two 1024 x 32 macros per channel
and 10 SRAMs. Release 1.4 remains the product that meets those clauses.
The derivative's target table in the README states the departure and
does not claim those rows. Every other requirement holds for the
derivative as written.

The read path of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The larger macro is slower to read, and at the slow corner its read no
longer fits the period on balanced clocks. With sign-off's derates the
path reads as follows, the macro's delay taken at the smallest slew and
load of its table and at a realistic clock slew and load:

============================================ ============
Part of the read path                        ns
============================================ ============
clock to ``B_DOUT``, 5% late derate          7.78 to 7.85
capture flop's setup                         0.32
clock uncertainty                            0.25
sum, SRAM and capture registers on one clock 8.35 to 8.42
============================================ ============

That is up to 0.09 ns more than the 8.333 ns period. The path therefore
closes only on the macro clock's lead over its capture registers. Release 1.4
already has such a lead, 0.5 to 0.8 ns, for the macro inputs' hold. The
derivative plans it at 0.6 to 0.9 ns on each macro at the slow corner,
with the late derate on the lead's own buffers. A lead of 0.6 ns leaves
about 0.5 ns for wire and skew.

The lead is built in the clock tree stage. The tree builder makes the
upper levels of the partition's tree of inverters, and its buffered
levels arrive too late for such a lead, so each SRAM's clock taps an
upper level of either polarity, about 0.9 mm from the pins. A driver
beside the tap takes the long wire, and a buffer beside the pins drives
the two clock pins, so that the repair after routing finds no slew to
mend on them and leaves the lead as built. The settings aim at 0.72 ns
before the mean arrival of the registers that capture each SRAM's read
data, which sit behind their gate about 0.09 ns after the mean of all
registers (runs/derivative_1_5.rst). ``make read-path`` reports the read path of each macro at the
slow corner after routing and fails under 0.2 ns, because this is the
one path of the derivative whose slack rests on clock skew.

The same lead is taken from the macro's input paths. The write and read
enables need about 0.3 to 0.4 ns of setup at the slow corner at the
slews of registers next to the pins, and address and data need none.
Even at a 0.9 ns lead an enable keeps about 6.8 ns. The registers that
drive the macro inputs still sit next to the pins. The inputs' hold,
about 1.0 ns at the slow corner, is the same as in release 1.4.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps release 1.1's rule (see Compact outline) at the same
width of 1018.08 um, with 52% starting utilization and the core height
rounded up to whole 3.78 um rows. The SRAM column on the west side now
holds one facing pair, 2 x 385.37 um of macro with the 42 um pin
channel and the halos, 822.74 um in all. The logic band over it along
the north edge and the logic column on the east side stay. We take
release 1.3's cell area of 220,108 um2, which errs a little high,
because the derivative's buffer has 64 fewer capture registers, one
clock gate fewer and no bank select::

    core area   = 220,108 / 0.52 + 2 x (695.49 x 395.37) um2
                = 423,285 + 549,952 = 973,236 um2
    core height = 973,236 / (1018.08 - 2 x 10.08) = 975.26 um
                -> 259 rows = 979.02 um
    height      = 979.02 + 2 x 11.34 = 1001.70 um

The partition is 1018.08 x 1001.70 um (1,019,811 um2), 7.0% less than
release 1.4's 1018.08 x 1077.30 um and within its locked area goal of
1,020,000 um2. Its starting utilization is 51.5%. The band over the
SRAM column grows from about 70 um in release 1.4 to about 156 um.

The top keeps its margins, channels, FIFO corner, bus stations and
strip of 302.4 um. With the formulas of Compact outline the die's width
is 4 x 1018.08 + 3 x 20 + 2 x 20 + 2 x 10.08 = 4192.48 um, and with the
core rounded up to whole 0.48 um sites it stays at release 1.4's
4192.80 um. Its height is 1001.70 + 302.4 + 5 x 3.78 + 11.34 =
1334.34 um, exactly 353 rows. The die of 4192.80 x 1334.34 um
(5,594,621 um2, 3.14:1) is 5.4% smaller than release 1.4's. The locked
area goal of 5,600,000 um2 admits a die height of 5,600,000 / 4192.80 =
1335.62 um. That leaves a strip of at most 303.68 um above the
partitions' top edge at 1031.94 um, and the strip cannot grow by a row.

The width stays release 1.4's unless a placement trial shows a reason.
The north and south pins of both levels then keep their positions along
their edges.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Each derivative level has its own fixed assignment
(``constraints/rudp_channel_1k.pins`` and
``constraints/rudp_sender_1k.pins``), written once from release 1.4's
by a committed script and committed with it. Each pin keeps its edge,
layer, size and order. Pins on the north and south edges keep their x,
and the north edge's pins move down with the edge. Pins on the west and
east edges keep their distance from the die's north edge, because they
sit in the strip.

=========== ======= ================================= ==============================
Level       Edge    Release 1.4                       1K derivative
=========== ======= ================================= ==============================
partition   north   y = 1076.94 um                    y = 1001.34 um, same x
partition   south   y = 0.36 um                       unchanged
top         north   y = 1409.58 um                    y = 1333.98 um, same x
top         south   y = 0.36 um                       unchanged
top         west,   188.58 to 296.94 um below the     the same distance, y = 1037.40
            east    north edge                        to 1145.76 um
=========== ======= ================================= ==============================

For example, the top's ``clk`` moves from (1857.600, 1409.580) to
(1857.600, 1333.980), and ``in_data[0]`` on the west edge from y =
1134.000 to 1058.400 um. The lowest west or east pin stays 5.46 um
above the partitions' top edge at y = 1031.94 um, and the side margins
keep it clear of ``u_channel0`` and ``u_channel3``. ``make check-pins``
holds each level to its own assignment, and the integration notes list
both products' pin tables side by side.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The figures in this section are an estimate until sign-off measures the
derivative's workload. In release 1.3 the retransmit buffer's four
macros drew 0.76 mW per partition on the workload at the typical corner
(release-8). Each channel makes the same accesses to its buffer, and
each access still reaches two macros, at about 35% more energy. The
derivative therefore draws about 0.76 x 0.35 = 0.27 mW more per
partition and about 1.1 mW more for the block. From release-10's 4.94 mW
per partition and 51.72 mW for the top with its partitions, that gives
about 5.2 and 52.8 mW. The goals stay 6.9 mW for the partition and
60.0 mW for the top with its partitions. The integration notes give the
derivative's area and power against release 1.4's. A chip can then
weigh about 0.32 mm2 of die against about 1 mW.

Sign-off measured more (release-12). The partition draws 5.45 mW, 0.51
mW more than release 1.4's, and its two 1024 x 32 macros draw 1.63 mW
against the four 512 x 32 macros' 0.76 mW. The estimate took only the
datasheet's energy per write and read. Sign-off's power check weights
the SRAM's write and read states by the product of the enables' duty
cycles, and the wrapper ties each port's enables to one net, so each
macro counts at the square of its duty: release 1.4's macros are enabled
on about 12% of the cycles, the derivative's on about 24%, and their
counted power grew 4.3 times (runs/sram_power.rst). The partition's own
cells draw 0.36 mW less, with 65 fewer registers. The top with its
partitions draws 55.20 mW, 3.48 mW more than release 1.4, within the goal of 60.0 mW.

Counted once per access (``make macro-power``), the SRAMs add 3.95 mW to
release 1.4's partition and 4.68 mW to the derivative's, which then draw
8.89 and 10.12 mW, and the tops with their partitions 67.56 and 73.94 mW
(release-12's sign-off results). By that count neither product meets
its power goal, and the derivative costs 1.23 mW more per partition and
6.38 mW more for the block, not 0.27 and 1.1 mW.

Design descriptions
~~~~~~~~~~~~~~~~~~~

Up to release 1.4 the flow found its SRAMs by the 512 x 32's name and
took the level's name as the top module. It now reads both from the
level's design description, ``designs/<level>.json``. Its field ``top``
names the module to synthesize and link, ``macros`` lists the macros
that the level instantiates and ``defines`` holds the defines for
synthesis and the simulator. ``scripts/design_info.py`` prints one
field as words. It splits ``macros`` into SRAM masters (names that begin
with ``RM_IHPSG13_``) and hardened blocks (the partition), and gives
defines as NAME=VALUE. ``mk/levels.mk`` reads the description of each
level into ``MODULE_<level>``, ``SRAMS_<level>`` and ``DEFINES_<level>`` and
stops make when a description cannot be read.

================= ================ ================================== ==================
Level             Module           SRAM masters                       Defines
================= ================ ================================== ==================
rudp_channel      rudp_channel     RM_IHPSG13_2P_512x32_c2_bm_bist    none
rudp_sender       rudp_sender      RM_IHPSG13_2P_512x32_c2_bm_bist    none
rudp_channel_1k   rudp_channel     RM_IHPSG13_2P_1024x32_c2_bm_bist   RUDP_RETX_1K=1
rudp_sender_1k    rudp_sender      RM_IHPSG13_2P_512x32_c2_bm_bist,   RUDP_RETX_1K=1
                                   RM_IHPSG13_2P_1024x32_c2_bm_bist
================= ================ ================================== ==================

Each layout step gets ``LEVEL``, ``DESIGN_TOP`` and ``SRAMS`` in its
environment. The level's name sets only the build folder
(``build/<level>/``), the settings (``flow/settings/<level>.tcl``), the
limits and the pins. A partition's views are written to
``build/<level>/views/`` under the module's name. The derivative
partition's abstract, for example, is
``build/rudp_channel_1k/views/rudp_channel.lef``.

The steps that treat SRAMs apart look for instances of the listed
masters. These are the clock tree's macro lead, the hold margin of the
macro inputs and placement, which takes every other macro for a
partition. A step stops with an error when the netlist lacks an SRAM
that the description lists. Left to carry on, it would leave the 1K
macros on the register tree with no lead, and placement would treat
them as partitions. ``make check-sram-selftest`` shows a layout step
failing on a netlist without its SRAM, and ``make check-srams`` checks
that the derivative's synthesized top holds 2 x 512x32 and 8 x 1024x32.

Build, sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds and signs off all four levels from one clean
checkout, release 1.4's and the derivative's, as it once built release
1.2 and its metal-only change together. The derivative's levels are
signed off with ``signoff/rudp_channel_1k.toml`` and
``signoff/rudp_sender_1k.toml`` and their own locked limits. The
derivative's top names its partition macro ``rudp_channel`` and takes
that macro's views and sign-off report from ``rudp_channel_1k``'s build.
Its levels check and its power thus rest on the derivative's partition.
Its feed points are written from its final DEF by
``scripts/power_sources.py``, as release 1.4's are. CI runs the lock,
design and bench groups and the placement checks of both products, so
that a change to a shared file such as the package or the retransmit
buffer cannot break one product unseen.

Release 1.4 is built from the same changed sources and must give the
same result: netlists equivalent to the RTL, pins as assigned and
sign-off figures within sign-off's record of release-10.

Everything else follows release 1.4. That covers the clock, corners,
OCV, uncertainty, port budgets, transition limits, IR shares, spares and
revision cells, the scan and clock gate structure, the bus plan, the
acknowledgment latency of at most 7 cycles, flat timing at three corners
and the project's own checks in ``make signoff``. The clock balance keeps its
bounds between the levels (0.10 ns, and 0.40 ns of spread at the slow
corner). The window on the top's own mean belongs to release 1.4 alone,
and the derivative's mean is a figure of its hand-off.

The derivative's hand-off has the same 16 views as release 1.4's, under
the derivative's names, so that both products can stand in one library.
A derivative cell must never carry release 1.4's name. The hand-off
therefore renames the derivative's own cells to ``rudp_channel_1k`` and
``rudp_sender_1k`` in every view and checks each renamed view against
the signed-off one. The kit's cells keep their names, except 26 inner
cells of the 1024 x 32 that the kit's 512 x 32 names alike but draws
differently: the layout carries them as ``NAME_1024x32`` from the GDS
merge on (``flow/sram_gds.py``), so that the derivative's top, which
holds both macros, and a library with both products keep each macro's
own cells.

The session mend in metal (release 1.6)
---------------------------------------

From a core reset until software wrote ``SESSION``, a channel applied
every acknowledgment of session 0, the register's reset value, so a late
acknowledgment of the previous run could free datagrams of the new run
that were never sent. Release 1.6 mends it in both products. Each channel
holds a flag that the core reset clears and a ``SESSION`` write sets, and
the window applies an acknowledgment only with the flag set
(doc/interface.rst, sections Core reset alone and Acknowledgment rules).
``REVISION`` reads 2.

The mend is a flop and a few gates per channel and two revision bits,
which the spare cells and revision cells can carry, so it is made in metal on release 1.5's routed levels of both products. A
new base would have to be laid out again, and the release 1.6 layouts
that were tried that way lost the clock balance between the levels and
drew 2.2 mW more at release 1.4's top (runs/release_1_6.rst). In metal
every cell stays where release 1.5 has it, so the clock trees, the
balance, the pins, the placement and the power grid are release 1.5's.

The frozen design is release 1.5. Its RTL and flow scripts are the
project's sources, so ``make`` rebuilds its routed levels, and the
change is ``eco/rudp_1_6.patch`` (RTL, reference model, bench) with one
edit script per module (``eco/rudp_channel.tcl``, ``eco/rudp_sender.tcl``,
run on each product's level of that module). The edit finds everything
by query, because the two products' partitions are different netlists:

==================== =====================================================
Piece                How it is made in the partition
==================== =====================================================
The flag             the spare flop (``sg13g2_sdfrbpq_1``) of the cluster
                     nearest ``SESSION``'s clock gate, its ``RESET_B`` on
                     the net of the channel's reset tree nearest that
                     cluster that has room for a load
Its next state       the cluster's ``sg13g2_or2_2``: the flag or
                     ``SESSION``'s gate enable. The enable is the write or
                     the reset, and in reset ``RESET_B`` holds the flag
                     low. The enable's driver is weak, so the OR sits near
                     the gate
The window's term    ``ack_valid_q`` enters the session compare at one
                     gate whose other inputs come from the compared bits
                     alone. That pin takes ``ack_valid_q`` and the flag
                     from the ``sg13g2_and2_2`` of the cluster nearest it
                     (through the test bypass below),
                     so a compare fails before the write and the drop
                     count, which takes ``ack_valid_q`` elsewhere, counts
                     the acknowledgment
The flag's wire      the first cluster's ``sg13g2_buf_4``, which drives the
                     flag to the AND where that is in another cluster
The test bypass      the AND's cluster's ``sg13g2_or2_2``: the flag or
                     ``test_mode``, from the net of ``test_mode``'s buffer
                     tree nearest it that has room for a load, so that the
                     AND passes ``ack_valid_q`` in test
==================== =====================================================

At the top, ``REVISION`` bit 0 moves from its tie-high cell to its
tie-low cell and bit 1 the other way. The changed nets are routed on
Metal1 to Metal5 with every other net held, and a net of the base keeps
its wiring less the branches to the pins that it lost, so the router only
joins its new pins. Each changed level has a sign-off configuration of
its own (``signoff/LEVEL_eco.toml``) with the level's locked limits, a
``[frozen]`` table on the base's final DEF and goals of no cell added,
removed, moved or resized and the edit's touched nets as the bound on
rerouted ones. Equivalence is against the patched RTL, resynthesized.
``make signoff`` builds the base levels and the changed levels and signs
off the changed ones, which are the hand-off of both products, and the
project's checks run on them.

The flag is the spare flop used as a plain register, with its scan input
and scan enable left tied low, so it is on no chain: restitching a chain
in metal would change a chain length that the test patterns assume. In
test, ``test_mode`` holds the asynchronous resets off, so nothing puts
the flag in a known state, and an unknown flag would hide the window's
whole apply logic from the patterns behind the AND. The test bypass
keeps that logic as testable as in release 1.5. What scan does not reach
is the flag itself, its OR and its buffer, and the flag's input of the
bypass OR. The scan shift check and the spare-pin check count the cells
in use apart (they read the edit's list of spare cells in use).

The partitions' timing views still take each partition's register
latency with the constraints' ``sg13g2_buf_4`` on its clock port, while
in the tops a balance buffer of up to ``sg13g2_buf_16`` drives it. On a
new layout of the derivative that read the partition 0.109 ns slower
than behind its buffer, and the balance placed the partitions early by
about as much (runs/release_1_6.rst). Release 1.5's trees were balanced
the same way and meet the bounds between the levels, and the view script
belongs to the frozen flow, so it changes with the next base.
