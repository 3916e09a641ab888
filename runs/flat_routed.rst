Flat timing of the routed levels
================================

``make flat-timing`` (run flat-3, on the top with its rows cut, see
runs/row_cuts.rst) links the routed partition's netlist
four times into the routed top, reads the partition's SPEF from its
sign-off run (signoff-ch-2) with ``read_spef -path`` for each instance
and the top's SPEF from its sign-off run (signoff-top-6), and times both modes at the
slow and fast corners, one corner per session, with propagated clocks.

===== ====== =========== ========== =================
Mode  Corner Worst setup Worst hold flat-2 (uncut top)
===== ====== =========== ========== =================
func  slow   +0.417 ns   +0.190 ns  +0.417 / +0.254
func  fast   +1.812 ns   +0.030 ns  +1.812 / +0.068
shift slow   +1.900 ns   +0.190 ns  +1.880 / +0.254
shift fast   +1.958 ns   +0.030 ns  +1.949 / +0.068
===== ====== =========== ========== =================

The worst setup slack is unchanged, on a path inside ``u_channel2``. The
worst hold slack at the fast corner is now +0.030 ns, at the top's
intake registers ``u_intake.word_data``.

Against the placed estimate (run flat-1: +0.250 ns setup, −0.653 ns hold
at the intake SRAM inputs) the hold misses are gone, mended by the clock
tree's 0.5 ns lead at the SRAM clock pins and the hold repair with its
0.1 ns margin on those pins.

Clock arrival at the slow corner in ``func`` (flat-3):

============================= ======= ========= ========= =========
Registers                     Pins    Min ns    Mean ns   Max ns
============================= ======= ========= ========= =========
partition alone, registers    2,377   1.256     1.327     1.398
partition alone, SRAM clocks  8       0.682     0.708     0.730
top's own registers (flat)    1,605   1.916     2.042     2.134
``u_channel0`` registers      2,377   1.906     1.977     2.047
``u_channel1`` registers      2,377   1.853     1.924     1.995
all registers (flat)          11,113  1.853     1.956     2.134
all SRAM clocks (flat)        36      1.279     1.331     1.412
============================= ======= ========= ========= =========

The flat register skew is 0.281 ns over the whole die (0.326 ns in
flat-2), 0.142 ns inside each partition and 0.218 ns among the top's own
registers. The SRAM
clocks lead their registers by about 0.6 ns. The bus slacks are in
doc/bus_plan.rst.
