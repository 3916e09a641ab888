First synthesis and the window size
===================================

The first synthesis of both levels at full size (commit cd5f7e3, ``make
synth-rudp_channel synth-rudp_sender``) gave these counts, with logic
cells counted without buffers and ties, as the requirements count them:

============ ============ ========== ============ ===========
Level        Logic cells  Flip-flops Clock gates  Planned
============ ============ ========== ============ ===========
rudp_channel 7,998        2,252      100          16,000
rudp_sender  4,611        1,751      29           13,000
============ ============ ========== ============ ===========

Both levels come out at about half of their estimates. Nothing was added
to close the gap. The estimates in the Banchory-RUDP requirements (Size)
are estimates, and the locked limits hold only a ceiling of twice the
plan.

``WINDOW_SLOTS`` may be 8 or 16. The partition's RTL was synthesized at
both sizes with the same settings in a scratch run before the flow
existed: 7,514 cells (1,805 flip-flops) at 8 slots and 9,224 cells at 16.
Sixteen slots is nearer the planned 16,000 and is also the planned
value, so the package keeps ``WINDOW_SLOTS = 16``, with 512-byte
datagrams.

With the placed cells the four partitions and the top come to about
4 x 11,600 + 7,580 = 54,000 placed cells (run place-2), against the
requirements' 77,000 as placed. The difference is the same shortfall of
logic, not of buffering.

The scratch run's settings were not kept, so both sizes were synthesized
again later with the flow's own synthesis step (``make
synth-rudp_channel``, the partition's functional SDC, the slow corner's
cell and SRAM libraries, registers kept as written) on commit 9e68840,
with only ``WINDOW_SLOTS`` changed in the package. At 16 slots the
partition came to 8,568 logic cells (2,377 flip-flops, 79 clock gates)
and at 8 slots to 6,814 (1,810 flip-flops, 65 clock gates). The choice
of 16 slots stands.
