First flat timing estimate
==========================

``make flat-timing`` links the partition's placed netlist four times into
the top's placed netlist and times the whole with parasitics estimated
from placement and ideal clocks (run flat-1, placed builds of commit
be4383f). Every verdict line says that the figures are estimates.

===== ====== =========== ==========
Mode  Corner Worst setup Worst hold
===== ====== =========== ==========
func  slow   +0.250 ns   −0.653 ns
func  fast   +1.687 ns   −0.264 ns
shift slow   +1.702 ns   −0.653 ns
shift fast   +1.872 ns   −0.264 ns
===== ====== =========== ==========

The hold misses are all at the intake SRAM's ``A_DIN`` pins, which want
about 1 ns of hold at the slow corner and have neither a clock tree nor
hold repair yet. The worst setup path ends at
``u_ack_receiver.checksum_ok``. Every long bus has positive flat setup
slack: fragment bus +3.14 ns, acknowledgment dispatch +2.77 ns, credit
returns +4.45 ns, register bus out +4.02 ns and back +4.46 ns, core reset
+6.34 ns.
