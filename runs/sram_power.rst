SRAM power counted once per access (release-12 and release-13)
===============================================================

The derivative's partition drew 0.51 mW more than release 1.4's in
release-12, against an estimate of 0.27 mW, and its two 1024 x 32 macros
drew 1.63 mW against the four 512 x 32 macros' 0.76 mW. The macros make
the same accesses in both products, and the kit gives the 1024 x 32
about 35% more energy per access, so the macros alone should have
added about 0.27 mW. This record traces the difference. What it found
applies to both products.

What the kit's model says
-------------------------

The SRAM's Liberty view gives the energy of each rising clock edge by
the state of its port's enables, at the typical corner:

===================================== ============ ============
State of port A at a rising ``A_CLK``  512 x 32     1024 x 32
===================================== ============ ============
``A_MEN & A_WEN & !A_REN`` (write)     42.3 pJ      58.9 pJ
``A_MEN & !A_WEN & A_REN`` (read)      36.0 pJ      48.3 pJ
``!A_MEN & A_WEN & !A_REN``            0.54 pJ      0.53 pJ
===================================== ============ ============

Port B has the same table. The SRAM wrapper writes on port A with
``A_MEN`` and ``A_WEN`` on one net, and reads on port B with ``B_MEN``
and ``B_REN`` on another (``rtl/rudp_sram_bank.sv``).

How the state is weighted
-------------------------

Sign-off's power check takes each pin's activity from the workload and
weights such a state by the product of its pins' duty cycles, as if the
pins were independent. Two pins on one net then count a write that
takes a fraction *d* of the cycles at *d* squared. ``make
macro-power-probe`` shows the same weighting in OpenSTA on one 1024 x 32
macro at 120 MHz with writes only::

  macro power probe: write duty 0.237, 0.409 mW
  macro power probe: write duty 0.500, 1.784 mW
  macro power probe: write duty 1.000, 7.071 mW

With the enables counted as one signal the figures would be 1.67, 3.53
and 7.07 mW.

This explains the derivative's excess. In release 1.4 each 512 x 32
macro is enabled on about 12% of the cycles, since the bank select
splits the accesses between two banks; in the derivative each 1024 x 32
is enabled on about 24%. Doubling the duty quadruples the weight, and
with the larger energy each macro's counted power grew 4.3 times (0.19
to 0.82 mW).

The count with each access once
-------------------------------

``make macro-power`` (``scripts/macro_power.py``) takes sign-off's own
figures of each level (its workload activity of every SRAM pin, its
power_mw) and the final layout's nets. For each SRAM state whose pins
share a net it computes the state's probability with each net as one
variable, and adds the difference to sign-off's figure. Nets that
differ stay independent, as sign-off has them. A top adds each
partition's own result four times, as sign-off adds the partition's own
power. It also holds each SRAM's addition against sign-off's own figure for
that instance (``power/instances.tsv``): that figure must cover the tied
states as weighted independently, and must not already hold half of
what the check adds, which would mean that sign-off counts the tied
enables as one and the check would count them twice (additions under 5%
of the SRAM's figure, as at the FIFO's macros, are not held to this).
``make macro-power-selftest`` (in CI) shows a case with every enable on
a net of its own unchanged, and fails a tied case over its goal, a case
whose sign-off figure already holds the tied states, and a case with a
missing activity line.

On release-12's sign-off results (release-13's gave the same figures):

=================== ============== =============== =========== ======
Level               Sign-off       Added for tied  Counted     Goal
                    power_mw       enables         once
=================== ============== =============== =========== ======
``rudp_channel``    4.94 mW        +3.95 mW        8.89 mW     6.9 mW
``rudp_sender``     51.72 mW       +15.84 mW       67.56 mW    60.0 mW
``rudp_channel_1k`` 5.45 mW        +4.68 mW        10.12 mW    6.9 mW
``rudp_sender_1k``  55.20 mW       +18.74 mW       73.94 mW    60.0 mW
=================== ============== =============== =========== ======

Each 512 x 32 of the retransmit buffer is counted at 1.14 mW in place of
0.19 mW, and each 1024 x 32 at 3.11 mW in place of 0.82 mW. The two
FIFO macros at the top, written and read on nearly every cycle, gain
only 0.014 mW each. By this count the derivative's partition draws 1.23
mW more than release 1.4's, not 0.51 mW.

What it means
-------------

By sign-off's figure both products meet their power goals; counted once
per access, neither does. The partitions' own logic draws about 4.3 mW
of the 8.89 mW, and the retransmit buffer's accesses are set by the
workload, so no setting of the layout closes the gap. The goals were
set 23% and 15% under release 1.2.1's sign-off figures (9.00 and 70.25
mW), which sign-off counted the same way; that release was not counted
again here. The item is listed in ``signoff/pending`` with a reason that
starts with ``tool:``, and the README names both products as not
meeting the power goal by this count.

Lowering the buffer's power would take fewer or cheaper accesses, a
change of the channel's data path that was not studied.
