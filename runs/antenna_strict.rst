Antennas at the partitions' edges
=================================

The partition's abstract carries no antenna values, so a top net that
ends on a partition's input, or a partition output that drives a top
gate, can break the antenna rule in the merged GDS while the router's own
check passes. The global-route stage therefore puts a diode beside every
partition input and beside every gate that a partition output drives
(``flow/global_route.tcl``). The top's sign-off antenna check passes
(signoff-top-4), but the kit's antenna deck credits a diode to a gate as
soon as any metal joins them, including a metal above the one being
checked, so it would pass most of these nets even without the diodes.

Run antenna-1 ran the kit's KLayout antenna deck once more on both final
GDS files (commit adba134's layout), with that credit taken away. In this
stricter form a diode protects a gate at a metal level only if it is
already joined to the gate at that level.

============ ================== ======== ========
Level        GDS                Markers  Run time
============ ================== ======== ========
rudp_channel partition, alone   0        4 min 35 s
rudp_sender  top with the four  0        14 min 35 s
             partitions merged
============ ================== ======== ========

Every rule of the deck ran (Ant.a to Ant.i on each metal and via level),
and none reported a marker. The strict deck is a diagnostic run, kept out
of ``make signoff``. It was not run on a layout without the diodes, so
the run does not show how many of the nets would fail without them.
