Spare and revision pins kept clear of other nets' Metal2
=========================================================

A metal-only change reaches a spare gate's Metal1 pin through a Via1 and
Metal2. Where another net's Metal2 runs over the pin, the change has to
land beside wires that stay, and in release-5 the edit stage skipped such
gates (runs/metal_eco.rst). The routing stages now route the spare and
revision nets first and keep every other net's Metal2 off the spare and
revision pins for the rest of routing. ``make spare-access`` counts what
is left on each level's final DEF.

The runs:

* release-5, read from its kept build. Only the new check ran on it.
* base-13 is commit b5f1d06 as it stands, built with ``make layout
  THREADS=4`` in a separate folder, and signed off with ``--only
  routing,antenna,slack`` and ``--only electrical,sdc`` at the top.
* access-1 is da5333c, built with ``make layout THREADS=4``. Sign-off
  ran ``--only routing,antenna,slack`` on each level.
* access-iso runs the three routing stages of da5333c (detailed
  route, post-route repair, final) on base-13's top from its global route,
  with base-13's partition views, to see the routing change alone.
* access-2 is 9b87fe0 with the same command, where only the top's
  post-route repair changed. Sign-off ran ``--only layout,decks,timing``
  on each level (``--out build/signoff/spare2_channel`` and
  ``spare2_sender``).

The check
---------

``scripts/check_spare_access.py`` reads a routed DEF and the LEFs, takes
every signal pin of the spare cells (``spare_cKK_*``, tie cells included)
and of the revision unit's cells that the level's settings name, and
places each Metal1 rectangle of the pin. Every Metal2 shape of every net
is then laid over them: regular and special wires with their width and end
extension, patches, and the Metal2 pads of vias from the technology LEF and
the DEF's own via rules. A shape of any net but the pin's own that
overlaps a pin rectangle is a miss, listed with the pin, both nets and the
spot. A routing obstruction left in the DEF is a miss too. Open pins
(the spare outputs and the open tie of each revision bit) count like any
other. A word of the routing that it can't read stops the check with an
error.

``make spare-access`` runs it on both levels and is part of ``make
checks``. ``checks-selftest`` runs a good case and three bad ones from
``tests/cases/spare_access``: a foreign wire over a spare gate's input, one
over a revision cell's open output, and a Metal2 obstruction left over a
pin. Each bad case fails with its own line, for example::

  COVERED spare pin spare_c00_nand2_0/B (spare_c00_tie_0_net) under Metal2 of u_logic.data at (10.95, 11.75) um

What release-5 left
-------------------

On release-5's final DEFs, with ``make spare-access -k`` and
``CHECK_BUILD_rudp_channel``, ``CHECK_BUILD_rudp_sender`` and
``CHANNEL_LEF`` pointing into release-5's build folder (both levels fail,
as they should)::

  check_spare_access rudp_channel: 686 pins of 252 cells (196 spare, 56 tie, 0 revision), 174 pins of 143 cells under other nets' Metal2 (137 spare, 6 tie, 0 revision), 0 routing obstructions
  check_spare_access rudp_sender: 408 pins of 160 cells (112 spare, 32 tie, 16 revision), 81 pins of 75 cells under other nets' Metal2 (70 spare, 4 tie, 1 revision), 0 routing obstructions

In 48 of the partition's cells and 35 of the top's the only cover is a
tie net of the cell's own cluster crossing an open output (the top's
``spare_c00_inv_0/Y`` under ``spare_c00_tie_1_net``, for example). Nets
from outside the cluster cover 120 pins of 95 cells in the partition and
45 pins of 40 cells in the top. One of the top's is a revision cell,
``u_revision.g_bit[6].u_low/L_LO`` under ``u_ring_node.u_ack_sync.q``.

The edit stage had counted 50 of the top's cells, and 41 of them are
among the 75 above. The other nine are not misses here. The eight spare
flops lie under their own clock net's wire at ``CLK``, which the edit
stage counted because it left out only the cluster's tie nets. At
``spare_c01_tie_3`` only a Via2's Metal3 pad reaches over the pin's box,
and the edit stage took each via whole. Of the 34 cells counted here and
not there, 33 are covered only by their own cluster's tie nets, which the
edit stage leaves out because it routes them again, and the last is the
revision cell, which it did not look at.

How routing keeps the pins clear
--------------------------------

``flow/spare_access.tcl`` is used by the detailed route and by the
post-route repair's routing:

1. The nets on spare and revision pins are routed alone before any other
   net: the spares' tie nets, the clock leaf nets of the spare flops
   (shared with other registers, so routed here whole) and both nets of
   every revision bit. Every other net that has no wiring yet is marked
   special meanwhile, which the detailed router leaves alone, and gets
   its type back afterwards. These nets go in rounds so that two nets whose pins'
   box, widened by 5 um, reaches a spare pin of the other are not routed
   together. The partition needed 68 nets in 5 rounds, the top 56 in 5.
2. Before each round, and before the main route, a Metal2 obstruction is
   laid over every Metal1 rectangle of every spare and revision pin that
   is not on a net of the round. Where the pin's own net already has
   Metal2 there, that wiring and 0.24 um around it (the wide-metal
   spacing) are cut out of the obstruction, so the own wiring stays legal
   and can be used again.
3. The obstructions go before the stage saves. The post-route repair
   lays them again before its detailed route and removes them after, so
   that the wires it reroutes keep off the pins as well.

The rounds leave a few violations against the obstructions
(``8_route_spares_drc_N.rpt``): 2 in the partition's first round and 22
in each later one, none in the top's first and 4 in each later one. Each
is the wire of a cluster's first tie net overlapping the obstruction of a
neighbouring spare pin by 15 nm. The main route moves these wires and
ends with no violation at either level.

Results
-------

===================================== ========= ========= ========= =========
Figure                                Partition Partition Top       Top
                                      release-5 access-2  release-5 access-2
===================================== ========= ========= ========= =========
Pins under other nets' Metal2         174       0         81        0
Cells with such a pin                 143       0         75        0
Routing obstructions in the DEF       0         0         0         0
Flow's rule check, final stage        0         0         0         0
Flow's antenna check, final stage     0         0         0         0
Sign-off setup, slow corner (ns)      +0.180    +0.177    +0.512    +0.694
Sign-off hold, fast corner (ns)       +0.054    +0.053    +0.095    +0.104
===================================== ========= ========= ========= =========

access-2's partition is the same layout as access-1's. The partition's
global route is the same in release-5 and in every build here, and
base-13's partition ends in release-5's final DEF, so the partition's
difference from release-5 is the routing change alone. Its routed wire
went from 976,774 to 976,224 um. The worst setup end (the gating check
of ``u_builder.u_mac_buffer.u_output_gate``) moved from +0.1796 to
+0.1774 ns, and the worst hold end (a ``frag_data_q`` register in shift)
from +0.0543 to +0.0529 ns.

The top's own layout changes with the partition's timing views, since
placement is driven by them, so access-1 and base-13 differ from
the floorplan's placement on. access-iso keeps base-13's placement:

=================================== ========= ================
Top, on base-13's placement         base-13   access-iso
=================================== ========= ================
Flow setup, func slow (ns)          +0.807    +0.812
Flow hold, func fast (ns)           +0.080    +0.076
Routed wire after detailed route    2,178,013 2,180,277
Metal2 of that (um)                 171,665   172,907
Spare and revision pins covered     not run   0
=================================== ========= ================

The top's setup margin
----------------------

access-1's top failed sign-off setup::

  fail setup/func/slow_1p08V_125C: -0.17715 ns (at least 0), u_intake.remaining[0]$_DFF_P_/Q to u_intake.in_ready_q$_DFF_PP0_/D

The flow's own extraction had read the same end at +0.37 ns, so sign-off's
maximum RC took 0.55 ns off a path of heavily loaded nets (Q drives
299 fF at 0.78 ns of slew). The top's post-route repair kept a setup
margin of 0.3 ns, set for gaps of 0.34 to 0.44 ns in earlier runs, so it
left that path alone. base-13 has the same end as its worst (+0.533 ns at
sign-off), so the path is the top's critical one in both placements. The
margin is now 0.5 ns. With it, the flow reads the top at +1.002 ns and
sign-off at +0.694 ns, and nothing before the repair changed.

Sign-off of access-2
--------------------

The partition passed every check of the layout, decks and timing groups
but ``sdc``: placement, grid, antenna, macros, electrical, parasitics,
corners, slack, routing, LVS, exceptions, clocks, constrained, power
(9.005 mW, release-5 9.00), IR drop and DRC. The top passed placement,
grid, antenna, parasitics, slack, corners, routing, constrained, clocks,
exceptions, power, macros and IR drop, and failed ``electrical`` and
``sdc``. The placed-design check in its routed mode passed on both final
DEFs (4,029 and 8,342 items), with every spare and revision cell still
fixed, tied and open as placed.

The top's DRC passed after two hours on a machine that other runs
shared. Its LVS passed 11 of 12 items and stopped at the partition::

  error inside/rudp_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's run here had its own ``--out`` and left out the
function, logic and project groups, so no whole run of the partition
stands behind the top's LVS.

What failed or was not checked
------------------------------

* access-2's top fails sign-off's ``electrical`` group on one net,
  ``net7623`` from ``load_slew7740`` (409 fF against 300) to
  ``u_answer_station0.valid_out`` (slew 2.963 ns against 2.507). The
  flow's own report of the final stage lists the same load, and the flow
  does not stop on it. base-13 passes that group. The net, ``_00146_``
  from ``u_channel0``'s ``reg_rvalid`` before the repair split it, runs
  2.9 mm round the west and north edges of the die, 1.8 mm of it on
  Metal1. Its guides after the global route already reach from
  x = 7 um to y = 1409 um, so the detour comes from the global route of
  this placement, before any spare routing. access-iso, on base-13's
  placement, has no electrical violation in the flow's report. Not
  mended.
* The partition's sign-off setup and hold are 0.002 ns and 0.001 ns
  below release-5's, on the same ends. This misses "not worse than
  release-5" by that much, and was not mended.
* ``sdc`` fails at both levels because the SDCs set no
  ``set_max_transition``. base-13 fails it the same way.
* access-1's sign-off ran routing, antenna and slack only. base-13's
  partition was not signed off, because its final DEF is release-5's.
* The top's LVS stopped at the partition, for want of a whole sign-off
  run of it (see above).
* On access-2 sign-off's function, logic and project groups did not run
  (bench, coverage, mutants, gate simulation, equivalence, ``rtl``,
  ``structure``, ``levels``, goals and the rest), nor ``make signoff`` as
  a whole, the flat timing or the project's other checks. Both netlists
  changed: the post-route repair works on new wiring, and in the
  partition it chose a few buffers differently (25 cells changed against
  base-13's 25, a hold buffer more, a repair resize less).
* The metal-only edit stage was not run on the new base, so no edit has
  used the cleared pins yet.
