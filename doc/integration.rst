Integration notes
=================

These notes are for the chip integrator who places ``rudp_sender`` beside
the aggregator, the four link MACs and the register ring. Port behaviour
is specified in doc/interface.rst and the structure and budgets in
doc/plan.rst.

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

The SDC files are generated from ``constraints/`` and need no other file.
Each port delay is its budget moved by the clock's mean register latency
on the final layout, added on inputs and subtracted on outputs. The
``-max`` delays take the slow corner's latency and the ``-min`` delays the
fast corner's, so setup is timed with these files at the slow corner and
hold at the fast corner. The file's header gives the latencies.

The top's Liberty models were written from its netlist with the
partition's models as cells and its own SPEF, so the partitions'
parasitics reach them through those models. The model of the top reads
``rst_n`` and ``ring_rst_n`` looser than the netlist does. Their bound
ignores the clock latency, which the model folds into its arcs, so these
two wires are checked on the netlist.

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
