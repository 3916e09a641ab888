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
and none reported a marker.

To see that both forms of the deck can fail, the 1,007 diodes placed in
the top (those beside the partitions' pins and those of the router's
antenna repair) were deleted from a copy of the top's GDS, and both decks
were run on it:

====================== ==================== ================================
Deck                   Top GDS with diodes  Top GDS without its own diodes
====================== ==================== ================================
kit's antenna deck     0                    8 (TopMetal1 4, TopMetal2 4)
strict form            0                    360 (Metal3 62, Metal4 70,
                                            Metal5 72, TopMetal1 78,
                                            TopMetal2 78)
====================== ==================== ================================

So most of the nets that the diodes protect would pass the kit's deck
without them, as expected, and the diodes clear every one of them. The
strict deck is a diagnostic run, kept out of ``make signoff``.

On the release layout
---------------------

Run antenna-2 repeated the strict form on the GDS files of the release
run (release-2, commit 3f82667), whose top has the repair stage's
buffers and the bus stations held midway. Both came out clean:

============ ======== ========
Level        Markers  Run time
============ ======== ========
rudp_channel 0        2 min 34 s
rudp_sender  0        9 min 3 s
============ ======== ========

The deck ran every rule, Ant.a to Ant.i, on both files.
