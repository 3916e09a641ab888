Hand-off views
==============

Run handoff-1 built ``make handoff`` at commit 84d6e91 on the routed build
of runs rowcut-1 and signoff-top-6. Every layout stage was up to date and
none ran. The target wrote the top's LEF and its three Liberty models
afresh, copied the rest from the final files of both levels, read each
view back once and wrote ``build/handoff/MANIFEST.rst``. It took 30 s with
3 threads, of which about 3 s went to the stamp checks of the layout. A
second call, with the top's views up to date, took 28 s, since every
read-back runs again.

Before this run only the partition had a LEF and Liberty, the SPEF lay in
the flow's and the sign-off runs' folders, and the constraints sourced the
sign-off command's helper.

============================== ============================= ===============================
View                           Before                        After (``build/handoff/``)
============================== ============================= ===============================
LEF of the top                 none                          ``rudp_sender.lef``
Liberty of the top             none                          slow, typical and fast
flat netlist                   two files                     ``rudp_sender.v``
SPEF                           build and sign-off folders    one per level, nominal
SDC of the top                 sources the helper            standalone, ``func`` and
                                                             ``shift``
============================== ============================= ===============================

Read-back
---------

Lines from the logs::

    lef view rudp_sender: 67 signal pins on the west edge, Metal3
    lef view rudp_sender: supply VDD: 25 shapes on TopMetal2
    gds rudp_sender: 18 placements of RM_IHPSG13_2P_512x32_c2_bm_bist in all
    handoff netlist: 60010 nets, 0 with a load unannotated
    handoff netlist: left out of the SPEF: 588 drivers of a net without a load (12 on sg13g2_buf_1, 576 on RM_IHPSG13_2P_512x32_c2_bm_bist)
    chain 3: 272 pattern bits out of scan_out[3] intact after 2767 shifts, as the stitch reported
    handoff views: rudp_sender at fast: PASS

The standalone SDC against the project's SDC on the top's netlist, with the
hand-off SPEF (``logs/sdc_func.log``; ``shift`` gives the same gaps):

===================== ======================= ==================== ==================
Check                 Gap, standalone minus   Worst port slack,    Worst port slack,
                      project                 project              standalone
===================== ======================= ==================== ==================
setup, slow corner    −0.077 to +0.095 ns     1.249 ns             1.315 ns
hold, fast corner     −0.029 to +0.043 ns     0.095 ns             0.116 ns
===================== ======================= ==================== ==================

The gap fits the 5% derate on the latency. The project's SDC counts from
one register's derated arrival, late in setup and early in hold, and the
standalone file from the mean. The check allows the derate on the
largest latency plus 15 ps (0.110 ns at slow, 0.057 ns at fast).

Findings
--------

The top's Liberty model reads ``rst_n`` and ``ring_rst_n`` looser than
the netlist: 3.200 against 1.532 ns and 2.008 against 1.560 ns of setup
slack at the slow corner. Their ``set_max_delay -ignore_clock_latency``
cannot remove the clock latency that the model has folded into its reset
arcs. Every other port agrees within 6 ps in both modes at the slow and
fast corners. The two ports are listed as known gaps in
``mk/handoff.mk``, and the integration notes say to check those wires on
the netlist.

Twelve ``sg13g2_buf_1`` cells of the top (``rebuffer2208`` and others)
drove nets with no load. Timing repair before routing had left them
behind. The post-route repair stage now removes such cells (commit
a0b8c66, runs/eco_stage.rst), and the release run's top has none.

The hand-off SPEF is the flow's nominal extraction. Sign-off scales its
capacitance by 1.12 at the slow corner and 0.88 at the fast one
(``*C_UNIT`` in its SPEF headers), so the clock latencies in the SDC
header (1.890 ns slow, 0.841 ns fast for ``clk``) are below the ones
that sign-off's parasitics give. Flat timing with sign-off's parasitics
(run flat-3) puts the mean of the top's registers at 2.042 ns slow.

Not checked
-----------

The typical Liberty models were read and linked but not compared with the
netlist. The GDS files were not run through DRC or LVS again, because
they are the build's final files, and they were not compared with the
layouts that sign-off judged. No chip-level floorplan has used the top's
LEF yet.

In the release run
------------------

``make handoff`` ran again in the release run (release-2, runs/release.rst)
on the signed-off layouts, in 30 s, and every read-back passed: 16 files,
the flat netlist with 649,449 leaf cells and none unlinked, 60,248 nets
and none with a load unannotated, the scan shift of its five chains,
both LEF files and all six Liberty models linked with equal pins, and
both SDC files read alone. The GDS files that it copied have the same
sha256 as the inputs that the top's sign-off of release-2 names in its
report.
