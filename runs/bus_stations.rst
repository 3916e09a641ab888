Bus stations held midway
========================

The first generated bus plan (run release-1, commit 32c457e) showed three
register-to-register segments longer than the plan's 2.5 mm:

===================== ============================================== ========
Bus                   Segment                                        Length
===================== ============================================== ========
fragment bus          ``u_fragment_station`` to ``u_channel3``       3.07 mm
ack dispatch          ``u_ack_station`` to ``u_channel0``            3.27 mm
credit returns        ``u_channel3`` to ``u_credit_station3``        2.88 mm
===================== ============================================== ========

All of them met timing flat, the fragment bus with +0.879 ns of setup
slack, but the stations were not where the plan puts them. The
floorplan gave them no place, and the timing-driven placer pulled each
station next to the register that launches it (``u_fragment_station`` at
x = 1,097 um beside the distributor, ``u_ack_station`` at 4,151 um beside
the receiver), since that segment carries the most nets.

Fix
---

The top's floorplan (commit 3f82667) now holds each station in an
inclusive region of 200 x 100 um, centred on the span from where its
source's logic goes (the FIFO macros' east edge for the distributor, the
ring pins for the ring node, the east edge for the receiver) to the
farthest partition pin that the station serves. Two regions may not
share a row, so a box that meets one already placed moves up by one box
height. The scan stage replaces the flip-flops and drops them from their
groups, so the placement stage puts them back by name before global
placement. A first try with 150 um tall boxes that overlapped failed in
detailed placement (DPL-0036, 100 cells of the acknowledgment and
register stations without a legal site).

On the flow's own extraction (run station-1, the same layout as the
release commit; flat timing with the flow's SPEF standing in for the
sign-off parasitics):

===================== ============ ============ ============ ============
Bus                   Longest      Longest      Flat setup   Flat setup
                      release-1    station-1    release-1    station-1
===================== ============ ============ ============ ============
fragment bus          3.07 mm      1.80 mm      +0.879 ns    +3.447 ns
ack dispatch          3.27 mm      1.89 mm      +1.019 ns    +3.332 ns
credit returns        2.88 mm      1.67 mm      +2.626 ns    +4.486 ns
register bus out      2.44 mm      1.94 mm      +1.411 ns    +3.397 ns
register bus back     1.98 mm      1.44 mm      +3.618 ns    +3.882 ns
core reset            2.49 mm      2.24 mm      +2.454 ns    +3.546 ns
===================== ============ ============ ============ ============

The release-1 column comes from its bus plan, on the sign-off run's
parasitics, whose slow corner carries 12% more capacitance than the
flow's extraction, so part of the gain is the parasitics. The
top's own worst setup and hold on the flow's extraction went from
+1.261 and +0.056 ns to +1.255 and +0.074 ns. The repair stage inserted
621 buffers (318 before), most of them hold buffers behind the top's
inputs. The release run (runs/release.rst) gives the signed-off figures.
