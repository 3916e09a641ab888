Flat timing of the routed levels
================================

``make flat-timing`` (run flat-2) links the routed partition's netlist
four times into the routed top, reads the partition's SPEF from its
sign-off run (signoff-ch-2) with ``read_spef -path`` for each instance
and the top's SPEF from its sign-off run, and times both modes at the
slow and fast corners, one corner per session, with propagated clocks.

===== ====== =========== ==========
Mode  Corner Worst setup Worst hold
===== ====== =========== ==========
func  slow   +0.417 ns   +0.254 ns
func  fast   +1.812 ns   +0.068 ns
shift slow   +1.880 ns   +0.254 ns
shift fast   +1.949 ns   +0.068 ns
===== ====== =========== ==========

Against the placed estimate (run flat-1: +0.250 ns setup, −0.653 ns hold
at the intake SRAM inputs) the hold misses are gone, mended by the clock
tree's 0.5 ns lead at the SRAM clock pins and the hold repair with its
0.1 ns margin on those pins.

Clock arrival at the slow corner in ``func``:

============================= ======= ========= ========= =========
Registers                     Pins    Min ns    Mean ns   Max ns
============================= ======= ========= ========= =========
partition alone, registers    2,377   1.256     1.327     1.398
partition alone, SRAM clocks  8       0.682     0.708     0.730
top's own registers (flat)    1,605   1.904     2.036     2.144
``u_channel0`` registers      2,377   1.902     1.973     2.044
``u_channel1`` registers      2,377   1.818     1.889     1.959
all registers (flat)          11,113  1.818     1.962     2.144
all SRAM clocks (flat)        36      1.243     1.343     1.443
============================= ======= ========= ========= =========

The flat register skew is 0.326 ns over the whole die, 0.142 ns inside
each partition and 0.240 ns among the top's own registers; the SRAM
clocks lead their registers by about 0.6 ns. The bus slacks are in
doc/bus_plan.rst.
