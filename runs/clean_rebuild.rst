Clean rebuild of both layouts
=============================

Run rebuild-1 cloned commit adba134 into a fresh folder with an empty
``build/`` and ran ``make layout`` (eight threads a stage). Both levels
reached GDS in 1 min 40 s of wall time.

Every file that the flow writes by itself came out byte for byte equal to
the layouts that the sign-off runs read (signoff-ch-2 for the partition,
signoff-top-4 for the top):

============================================= ============================
File                                          Against the signed-off build
============================================= ============================
partition and top ``final.def``               equal (sha256)
partition and top ``final.v``                 equal
partition and top ``final.spef``              equal
partition LEF, slow, typical and fast Liberty equal
partition and top ``final.gds``               equal geometry, cells and
                                              layers; only the GDS date
                                              stamps differ
============================================= ============================

The GDS files were compared with KLayout's layout comparison
(``LayoutDiff``) on every layer and cell. The stamps are the write dates
that the GDS format keeps in each library and structure header.

A second clean build therefore gives the same layouts, so the sign-off
verdicts on the build folder hold for a rebuild from the committed files.
The sign-off runs themselves were not repeated on the rebuilt folder.

Rebuild after the row cuts
--------------------------

Run rebuild-2 repeated this on commit 7bb4305, whose top has its rows cut
every 250 um (runs/row_cuts.rst). ``make layout`` took 63 s of wall time
from an empty ``build/``. The same files were compared against the build
that signoff-top-6 read, with the same outcome: every DEF, netlist, SPEF,
LEF and Liberty file equal byte for byte, and both GDS files equal in
geometry, cells and layers (``LayoutDiff``; the same comparison of the top
against a copy with its partitions emptied reports a difference).
