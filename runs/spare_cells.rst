Spare cells and the kept revision cells
=======================================

Run spares-0 is release 1.2's RTL at 4871ed0 with the release 1.1 flow,
and run spares-1 adds the spare clusters at both levels and keeps the 16
revision cells (built at 2165b32). Both built both levels to the end with
``make final-rudp_channel``, ``make views-rudp_channel`` and ``make
final-rudp_sender`` at THREADS=4, and both ran sign-off's ``structure``,
``equiv``, ``rtl``, ``electrical``, ``clocks``, ``placement`` and
``gatesim`` groups on each level (``--out build/signoff/base_channel``,
``base_sender``, ``spares_channel`` and ``spares_sender``). Built a
second time, spares-0 gave the same final timing and spares-1 the same
final DEFs.

The revision cells were lost in spares-0
----------------------------------------

The top's floorplan DEF of spares-0 holds all 16 cells of ``u_revision``,
its scan-stage DEF 8 and its placed DEF none by name. The scan stage
removes tie cells that drive nothing, which took the eight open
tie-highs, and tie repair at the start of placement replaced the eight
connected tie-lows with new cells beside their loads. In spares-1 the
floorplan makes the 16 cells and their nets untouchable right after
reading the netlist, the scan stage's sweep passes untouchable cells by,
and tie repair leaves them as they are. ``u_revision`` joins
``u_ring_node`` in the ring region. After placement the tie-lows lie
along the region's south edge and the tie-highs north of them, and they
are fixed there. The westmost cell stands 2.3 um beyond the box, because
the legalizer runs after the regions are removed. The floorplan check
finds all 16 in the placed and the routed DEF, with each tie-low
connected and each tie-high open.

Sign-off refused the first routed netlist
-----------------------------------------

The first spares-1 build named each tie net like its tie cell. Sign-off
could not read the routed netlist::

   ERROR: Cannot add cell `\spare_c00_tie_0' because a signal with the same
   name was already created at .../layout/final.v:10585.7-10585.22!

``structure``, ``equiv``, ``rtl`` and ``gatesim`` failed on it. A Verilog
module holds wires and instances in one name space, so the nets are now
``spare_cKK_tie_N_net``. After the rebuild those groups read the netlist.

The clusters
------------

================ ================ ================ ========
Cluster          Area             Centre x, y (um) Span um
================ ================ ================ ========
channel c00      logic band       223, 1020        30.0
channel c01      east column      754, 150         27.0
channel c02      east column      898, 69          34.3
channel c03      east column      872, 185         27.0
channel c04      east column      759, 319         26.1
channel c05      east column      901, 287         25.9
channel c06      east column      889, 397         27.0
channel c07      east column      762, 533         24.7
channel c08      east column      837, 548         24.2
channel c09      east column      927, 507         28.6
channel c10      east column      795, 657         26.7
channel c11      east column      897, 657         26.1
channel c12      east column      779, 921         26.7
channel c13      east column      918, 920         28.1
top c00          fifo_side        1026, 1140       24.7
top c01          fifo_side        1594, 1257       25.7
top c02          ack_side         3987, 1168       28.0
top c03          ack_side         3937, 1300       34.8
top c04          ring_side        2051, 1305       27.0
top c05          ring_side        2192, 1322       25.9
top c06          station band 0   2277, 1143       26.8
top c07          station band 1   2445, 1203       23.6
================ ================ ================ ========

The span is the largest distance between two cell centres of a cluster in
the final DEF. The partition's logic band held 866 placed logic cells and
its east column 7,699. In the top, fifo_side held 892, ack_side 344,
ring_side 235, station band 0 held 114 and band 1 169.

Every spare flop is a leaf sink of its level's tree, on a leaf that
drives at most 8 sinks (the partition's 14 all on leaves of 8). The clock
tree stage fixes them after the tree's repair, and the floorplan check
finds them placed and free in the placed DEF and fixed in the routed one.

Cells, area and slack
---------------------

Cell counts are from ``scripts/count_cells.py``, logic cells without
buffers and tie cells. Area is the movable cell area at legalization in
placement, and the share is of the core less the macros and halos.

============================ ================= ================= ================= =================
Figure                       channel spares-0  channel spares-1  top spares-0      top spares-1
============================ ================= ================= ================= =================
logic cells, placed          9,054             9,236             4,714             4,826
tie cells, placed            1,278             1,334             730               772
logic cells, final           9,533             9,290             5,346             5,112
buffers, final               1,879             2,071             5,513             4,774
cell area at placement       237,891 um2       241,219 um2       170,528 um2       172,602 um2
share of the free core       54.3%             55.1%             15.6%             15.8%
placement setup WNS          +0.42             +0.42             −1.38             −0.58
clock tree setup / hold      +0.151 / +0.030   +0.088 / +0.030   +1.004 / +0.100   +0.552 / +0.101
global route setup / hold    +0.200 / +0.072   +0.134 / +0.069   +0.917 / +0.068   +0.796 / +0.093
final setup / hold           +0.184 / +0.053   +0.133 / +0.051   +0.962 / +0.107   +0.801 / +0.100
global route overflow        21                23                4,652             7,795
detailed route violations    0                 0                 0                 0
============================ ================= ================= ================= =================

Slack is in ns, setup at the slow corner in ``func`` and hold the worst of
both corners, from the flow's own reports (ideal clocks at placement,
placement parasitics at the clock tree, global routes, the flow's
extraction at the end). A cluster with its tie cells takes 237.7 um2.
The partition's placed area grew by 3,328 um2, exactly its 14 clusters
(252 cells). The top's grew by 2,074 um2, of which 1,902 are its 8
clusters and 58 the eight kept tie-highs. The top's placement figure uses
ideal clocks, and its worst path there is a reset recovery path in both
runs.

Sign-off figures
----------------

======================== ================= ================= ================= =================
Figure                   channel spares-0  channel spares-1  top spares-0      top spares-1
======================== ================= ================= ================= =================
cell area                251,035 um2       254,664 um2       202,257 um2       195,395 um2
clock latency            1.095 ns          1.328 ns          1.939 ns          2.006 ns
clock skew               0.210 ns          0.191 ns          0.186 ns          0.365 ns
port skew                0.112 ns          0.100 ns          0.114 ns          0.183 ns
clock slew               51.0 ps           66.6 ps           61.4 ps           69.9 ps
worst fanout             8                 8                 8                 8
``electrical``           pass (19)         pass (19)         fail (15 of 19)   pass (19)
``clocks``               pass (10)         pass (10)         pass (16)         pass (16)
``structure``            pass              pass              pass              pass
``equiv``, ``rtl``       pass              pass              pass              pass
``placement``            pass              pass              pass              pass
``gatesim``              error             error             pass (22)         pass (22)
======================== ================= ================= ================= =================

The partition's tree changed most. spares-0 built 675 clock buffers in
10 levels with a mean register latency of 1.087 ns after the tree,
spares-1 461 buffers in 7 levels at 1.320 ns. A scratch run of the clock
tree stage on spares-1's placement with the 14 spare clocks taken off
gave 711 buffers, 11 levels and 1.092 ns, and one with only cluster c00's
flop taken off gave 462 buffers, 7 levels and 1.193 ns. So the extra
sinks, not the moved logic, switch the tree builder to another tree,
with a buffer trunk (0.28 ns in its root buffer) where spares-0 has an
inverter trunk. Setup after the tree fell from +0.151 to +0.088 ns, the
port registers still lie within 0.100 ns of the mean and ``clocks``
passes.

The top's global route overflow grew from 4,652 to 7,795 and its
tightest gcell from 121% to 137% (at 806, 1181 um). The overflow lies in
the strip under the FIFO macros, as before, and the fifo_side clusters
stand in that strip (c00 in its most crowded row). Detailed routing
ended with no violation in both runs.

Project checks
--------------

``make check-floorplan-cases``, ``make check-floorplan-rudp_channel``
and ``make check-floorplan-rudp_sender`` (placed and routed DEF) passed,
4,029 and 8,342 checks. The three new bad cases failed with their
messages, and so did the good case held to a cluster in the ring region.
``make scan-shift-rudp_channel`` and ``scan-shift-rudp_sender`` passed,
with 14 and 64 spare flops counted outside the chains. ``make
equiv-rudp_channel`` proved the placed partition equal to its RTL
(exit 0). ``make checks-selftest`` passed, with the new bad cases of the
scan shift and scan enable checks, and so did the landing targets
``ci-cases``, ``ci-floorplan``, ``ci-checks`` and ``ci-early``.

What failed or was not checked
------------------------------

``gatesim`` of the partition stops before simulating, in both runs, on
the bench build::

   %Error-MODMISSING: rtl/rudp_revision.sv:15:22: Cannot find file
   containing module: 'sg13g2_tiehi'

The partition's bench compiles the top's RTL around the netlist, and the
revision wrapper's kit cells have no model there. This came with the
wrapper, not with the spares, and it leaves the partition's netlist with
spares unsimulated by sign-off. The scan shift check did simulate it.

spares-0's top failed ``electrical`` (slew on ``u_channel0/test_mode``
3.101 ns against 2.507 ns, and two outputs at 304 and 301.4 fF against
300 fF), and spares-1's top passed. Nothing was changed for this, so the
pass is a different placement and repair, not a fix, and the margin on
``test_mode`` into the partitions stays thin.

Flat timing (``make flat-timing``) was not run, because it starts twelve
sessions at once, beyond the four threads of these runs. Its scan enable
check was run only on its own cases. Sign-off's timing, layout and deck
groups (``slack``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``power``,
``ir``) were not run on spares-1.
