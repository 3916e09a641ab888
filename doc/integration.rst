Integration notes
=================

These notes are for the chip integrator who places ``rudp_sender`` beside
the aggregator, the four link MACs and the register ring. Port behaviour
is specified in doc/interface.rst and the structure and budgets in
doc/plan.rst.

Hand-off views
--------------

``make layout`` builds both levels from a clean checkout, and ``make
signoff`` runs the sign-off of both. The block is handed over as:

=========================== ==================================================
View                        Where it is built
=========================== ==================================================
top GDS (partitions and     ``build/rudp_sender/final.gds``
SRAMs merged in)
partition GDS               ``build/rudp_channel/final.gds``
flat-linkable netlists      ``build/rudp_sender/final.v`` and
                            ``build/rudp_channel/final.v``
LEF and Liberty of the      ``build/rudp_channel/views/``
partition
parasitics                  the sign-off run's ``parasitics/`` folder of each
                            level
constraints                 ``constraints/rudp_sender.func.sdc`` and
                            ``rudp_sender.shift.sdc`` (both source
                            ``rudp_sender.ports.sdc``)
=========================== ==================================================

Pins and edges
--------------

The intake is on the west edge, the acknowledgment stream on the east
edge, the four MAC ports on the south edge in channel order from west to
east, and the ring, clocks, resets and test ports on the north edge. The
MAC sit across the serializer area: their 5.4 ns of external delay each
way leaves the block 2.68 ns, of which the partition takes 2.08 ns and
the top's port buffer and wire the rest.

Clocks and resets
-----------------

``clk`` (120 MHz, 25 MHz in scan shift) and ``ring_clk`` (25 MHz) are
asynchronous to each other. Both must run while either reset is low, and
each reset must be held low for at least 160 ns (4 ``ring_clk``
cycles). Both resets may be asserted asynchronously; each is released
inside the block through its own synchronizer.

Start-up sequence
-----------------

After a core reset, software must, through the ring node (node 1):

1. write each channel's addresses, ports, IP fields and TIMEOUT;
2. write each channel's SESSION with a value that the farm has not seen
   from that channel since its last restart;
3. optionally write START_SEQ;
4. set CTRL.enable.

The aggregator must expect its first fragment after a core reset to be
dropped, because the intake resynchronizes on the first ``in_last``. A
one-word dummy fragment is the usual way to start. The ring master keeps
one frame on the ring at a time.

Test
----

``scan_en`` and ``test_mode`` are 1 in scan shift. The top has five
chains: ``scan_in[k]`` to ``scan_out[k]`` for k = 0 to 3 run through
chain k of the four partitions and then through the top's own ``clk``
flops,
and chain 4 holds the ``ring_clk`` flops. The chain lengths are in the
placement log of each level and are checked by ``make scan-shift``.

Power
-----

The top's grid is on TopMetal1 and TopMetal2 and is fed at the ends of
its straps on the die's edge, as the chip's ring would feed it. Static IR
drop is shared out as 1.5% per rail in the partition and 1.5% in the top.
