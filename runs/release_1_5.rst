Release 1.5 (runs release-11, release-12 and release-13)
========================================================

Release 1.5 is release 1.4's design, unchanged, and the 1K derivative,
both built and signed off by one ``make signoff``.

Release-13
----------

Release-12 signed off all four levels, but its hand-off failed the check
that both products' GDS files can stand in one library (below). Commit
070b586 gives the kit's SRAM layouts the project's cell names: the 26
inner cells of the 1024 x 32 that the 512 x 32 names alike but draws
differently become ``NAME_1024x32`` in ``build/srams/`` (``make
sram-gds``), each written layout is checked to differ from the kit's in
names only, and the GDS merge reads these files. Release 1.4's two GDS
files came out equal to release-12's cell for cell. The derivative's
partition, with its renamed cells, passed sign-off's ``drc`` and ``lvs``
on release-12's build before the run (a run of those checks alone, 7
minutes).

Run release-13 built commit 521537d from a clean clone into an empty
build folder with ``make -j2 signoff RUN_NAME=release-13
SIGNOFF_RUN_JOBS=8`` (8 threads a layout), in 51 minutes, ending with
exit 0::

  SIGNOFF PASS rudp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rudp_sender: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rudp_channel_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rudp_sender_1k: 31 passed; not applicable: frozen, rebuilt, faults

All four levels passed the ``record`` check, release 1.4's against
release-10's figures and the derivative's against release-12's, so every
figure below under release-12 holds for release-13 too. The project's
checks gave the same figures as release-12's (flat timing of the
derivative +0.029 / +0.085 ns, of release 1.4 +0.578 / +0.078 ns).

``make handoff HANDOFF_THREADS=4`` at b21f94d, whose changes since
521537d are in documents, tests and a probe target, passed::

  renamed rudp_sender_1k.gds: KLayout: 374 cells, shapes and placements equal to the signed-off layout's
  gds library: build/handoff/rudp_channel.gds, 248 cells
  gds library: build/handoff/rudp_sender.gds, 261 cells
  gds library: build/handoff/rudp_channel_1k.gds, 248 cells
  gds library: build/handoff/rudp_sender_1k.gds, 374 cells
  gds library: 377 cell names, 375 of them in more than one file
  gds library: PASS
  handoff manifest: build/handoff/MANIFEST.rst, 32 files of rudp_sender and rudp_sender_1k

``make macro-power`` on release-13's sign-off results gave 8.89, 67.56,
10.12 and 73.94 mW, over the power goals at every level
(runs/sram_power.rst, signoff/pending).

Release-12
----------

Run release-12 built
commit bcfef0e from a clean clone into an empty build folder with
``make -j2 signoff RUN_NAME=release-12 SIGNOFF_RUN_JOBS=8
SIGNOFF_FLAGS_rudp_channel_1k=--record
SIGNOFF_FLAGS_rudp_sender_1k=--record`` (8 threads a layout), in
59 minutes, ending with exit 0::

  SIGNOFF PASS rudp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rudp_sender: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rudp_channel_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rudp_sender_1k: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 1.4's levels were compared with release-10's figures by the
``record`` check and passed it. Every figure that the check compares is
the same as release-10's to the last digit (setup +0.251 and +1.070 ns,
hold +0.073 and +0.069 ns, 4.94 and 51.72 mW, 257,810 and 204,222 um2
of cells), although the SRAM instances of both levels now carry the
wrapper's generate scopes in their names. The derivative's levels are
new, so ``--record`` wrote their figures to ``runs/signoff.csv`` in
place of comparing them, and that file was committed afterwards.

The project's checks then passed for both products:

- flat timing in both modes at the slow, typical and fast corners:
  release 1.4 +0.578 ns setup and +0.078 ns hold, the derivative +0.029
  and +0.085 ns;
- the clock balance of both products::

    rudp_sender_1k   slow  top mean 2.307  partitions -0.026 to +0.032  spread 0.320
                     typ   top mean 1.472  partitions -0.015 to +0.030  spread 0.232
                     fast  top mean 0.992  partitions -0.005 to +0.035  spread 0.179
    rudp_sender      slow  top mean 2.328  partitions -0.043 to -0.001  spread 0.296 (as release-10)

- the pins of all four levels as assigned (251, 292, 251 and 292);
- the SRAM read path at every level: worst margin +1.274 ns
  (``rudp_channel``), +1.161 ns (``rudp_sender``), +0.600 ns
  (``rudp_channel_1k``, lead 0.760 and 0.821 ns) and +1.183 ns
  (``rudp_sender_1k``);
- the scan shift through every chain, the four-state check, the
  TopMetal2 spacing, the clock slew (at most 0.200 ns against 0.23), the
  ``scan_en`` slew (at most 0.542 ns against 1.0), the clock gates (none
  flagged at any level), the feed points, the placed-design check, the
  spare-pin access (0 pins covered at every level), the bus plan and the
  acknowledgment latency (6 cycles at every channel of both products).

The derivative
~~~~~~~~~~~~~~

The derivative's partition signed off at +0.177 ns setup and +0.047 ns
hold, 5.45 mW, on 1,019,811 um2; its top at +0.029 ns and +0.086 ns,
55.20 mW with its partitions, on 5,594,621 um2, with 0.580% of static IR
drop. Both are the layouts of the last trials in
runs/derivative_1_5.rst, built again from the clean clone: the fix stage
of the top again ended clean after two rounds (8 and 10 cells).

The top's setup slack is the least of the four levels. Its worst path
runs inside the top's intake logic, in the strip that global routing
filled to 181% at its tightest spot, and the fix stage's buffers took
the flow's figure from +0.114 to +0.029 ns.

The hand-off
~~~~~~~~~~~~

``make handoff`` at da81260 (whose changes since bcfef0e are the
hand-off's scan shift, which now reads each product's SRAM views, and
its renaming of the derivative's Liberty library names) built the 16
views of each product and read every one back. Each of the
derivative's 16 renamed files, with its names put back, equals the
signed-off file, and its GDS equals the signed-off layout cell by cell
in KLayout. The last check, that the four GDS files can stand in one
library, failed::

  gds library: 351 cell names, 275 of them in more than one file
  gds library: 21 shared cells place children of other names with the same layout, flattened
  FAIL: 3 cell names stand for different cells: RM_IHPSG13_2P_BLDRV_CORE in build/handoff/rudp_channel_1k.gds
  differs from RM_IHPSG13_2P_BLDRV_CORE in build/handoff/rudp_channel.gds on layers 10/25; ...

The kit's 512 x 32 and 1024 x 32 layouts share 88 cell names with equal
polygons. In 21 of them a via is placed under another cell name, and in
three, two Metal1 labels (``B_BLT_SEL``, ``B_BLC_SEL``) stand 10 to 25 nm
apart. The GDS merge keeps the first cell of each name, so the
derivative's top carries the 512 x 32's labels in its 1024 x 32 macros.
The check first compared the cells' hierarchy alone and reported 24
cells. It now compares shapes as drawn where the hierarchy differs
(``scripts/check_gds_library.py``). The miss is listed in
``signoff/pending``, and no manifest was written. Release-13 mended it.

Release-11
----------

Release-11 (commit ae3cbb8) signed off release 1.4's two levels (both
record checks passed) and ``rudp_channel_1k``, and was stopped during
``rudp_sender_1k``'s sign-off. Its derivative top ended the fix stage
with two slew misses: the stage repaired with the post-route repair's
margins (25% on slew), so each of its five rounds changed more cells
(15, 28, 47, 67 and 78 in all), and their nets, routed again through the
crowded strip, left new misses in every round. The fix stage of
release-12 repairs with a margin of 5% and ends clean after two rounds
(8 and 10 cells), as a trial on the same database had shown.
