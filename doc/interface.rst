Banchory-RUDP interface specification
=====================================

Banchory-RUDP takes event fragments from the front-end aggregator on a
64-bit stream, cuts them into UDP datagrams and sends them on four link
MACs, keeping every datagram until the DAQ farm acknowledges it. This
document states what is seen at the ports and in the registers, fully
enough to verify the block from. Sizes follow the package constant
``WINDOW_SLOTS`` (16 unless stated), which is 8 or 16 only.

All multi-byte fields are big-endian. On a 32-bit stream the first byte
of a word is in bits 31:24. On a 64-bit word the first byte is in bits
63:56.

Clocks, resets and modes
------------------------

=============== ======================================================
Signal          Meaning
=============== ======================================================
``clk``         core clock, 120 MHz (8.333 ns); 25 MHz in scan shift
``ring_clk``    register ring clock, 25 MHz, asynchronous to ``clk``
``rst_n``       core reset, active low, asynchronous assertion
``ring_rst_n``  ring reset, active low, asynchronous assertion
``scan_en``     scan shift enable, 0 in functional mode
``test_mode``   1 in every test mode; holds asynchronous resets off
                and opens clock gates
=============== ======================================================

Each reset is asserted asynchronously and released through a
synchronizer in its own domain. Both clocks must run while either reset
is asserted.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 4 ``ring_clk`` cycles (160 ns).
The longest path that a reset must clear is the ring-to-core crossing:
the ring side learns of a core reset through a two-flop synchronizer in
the ``ring_clk`` domain (up to 3 ``ring_clk`` edges), and the core side
learns that the ring side has dropped its request through a two-flop
synchronizer in the ``clk`` domain. Four ``ring_clk`` cycles cover the
first with one cycle to spare and are 19 ``clk`` cycles, far more than
the core's own reset pipeline (synchronizer, one distribution register
and the partition's pin register, 4 ``clk`` edges).

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every core register: the intake FIFO is emptied,
each channel's window restarts empty with sequence number 0, credit
counters return to ``WINDOW_SLOTS``, configuration registers return to
their reset values and all counters to 0. Datagrams in the retransmit
buffers are lost. While the core is in reset, ``in_ready`` and
``ack_ready`` are low, every ``mac<k>_valid`` is low, and the ring node
answers core accesses with the error status. Ring frames keep passing.

Because a channel restarts at sequence number 0, the farm cannot tell
new datagrams from old ones by number. Every datagram therefore carries
the channel's session number (register ``SESSION``), and a channel
applies only acknowledgments of its current session. After a core reset
software writes a new ``SESSION`` to each channel and only then sets
``CTRL.enable``. Until software writes ``SESSION`` after a core reset,
the channel drops every acknowledgment and counts it in ACK_DROPPED.
The farm restarts its sequence when it sees a new session number.

After a core reset the intake resynchronizes. It drops every word up to
and including the first word with ``in_last``, and takes the word after
it as a header. An aggregator that was in the middle of a fragment
therefore loses only that fragment, and one that was reset with the
block loses its first fragment (one short dummy fragment is the usual
way to start). The dropped words count as one dropped fragment.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring node's frame registers and its side of the
crossing. A frame on the ring is lost. A core access whose request had
already crossed completes in the core (a write takes place), and its
answer is discarded. The core side waits for the request flag to drop
before it accepts another access, so the four-phase handshake always
returns to idle. ``ring_out_valid`` is low while the ring is in reset.
Counting the first rising ``ring_clk`` edge that sees ``ring_rst_n``
high as edge 0, the node ignores a run of ring words that has a word at
edge 2 up to its end, and takes every frame whose first word arrives at
edge 3 or later, so a frame is never taken or passed on without its
first word.

Intake
------

============ === ======================================================
Port         Dir Meaning
============ === ======================================================
in_valid     in  word valid
in_ready     out word accepted at a rising edge with ``in_valid``
in_data      in  64-bit word
in_last      in  last word of a fragment
============ === ======================================================

``in_ready`` comes from a register. It is high while the FIFO has room
and the intake is not padding a fragment, and low during a core reset.
It keeps room for two words, so it falls once the stored words and the
pending write would pass 510. With the distributor held, the intake
takes 517 words in all, counting a five-word read queue ahead of the
distributor, before ``in_ready`` stays low. After an early ``in_last``
with n pad words it is low for n + 1 cycles. ``in_ready`` and ``ack_ready`` rise one edge
after the top leaves reset: counting the first rising edge of ``clk``
that sees ``rst_n`` high as edge 0, they are high from edge 4.
The transfer rule is the usual one: a word moves at a rising edge where
``in_valid`` and ``in_ready`` are both high.

A fragment is one header word followed by its payload words:

======== ============================================================
Bits     Field
======== ============================================================
31:0     event number
41:32    payload length ``L`` in 64-bit words, 1 to 512
63:42    reserved, carried to the channel and otherwise ignored
======== ============================================================

The length field alone decides how many words the fragment has
downstream.

=============================== =========================================
Case                            Intake action
=============================== =========================================
``in_last`` on payload word L   normal fragment
``in_last`` on payload word     the rest of the fragment is filled with
k < L (or on the header)        zero words, one a cycle, with ``in_ready``
                                low meanwhile; counted in INTAKE_PADDED
no ``in_last`` by word L        further words are accepted and dropped up
                                to and including ``in_last``; counted in
                                INTAKE_CUT
L = 0 or L > 512                header and every word up to and including
                                ``in_last`` are dropped; counted in
                                INTAKE_DROPPED
=============================== =========================================

The FIFO holds 512 words of 64 bits. Words leave in order, and the
framed fragments (header plus exactly L words) are what the distributor
sees. A fragment is offered to the distributor only once its last word
is written, so its header reaches the fragment bus at the earliest 3
edges after its last intake word.

Distribution and credits
------------------------

The distributor takes the header word of the fragment at the head of the
FIFO and sends the fragment to channel ``event[1:0]``. A fragment of L
words needs ``D = ceil(L / P)`` datagrams, where P is the payload limit
in 64-bit words (64 at 16 slots, 128 at 8). The distributor keeps a
credit counter per channel, ``WINDOW_SLOTS`` after reset. It starts a
fragment only when that channel's counter holds at least D credits, then
sends its L + 1 words on the fragment bus in consecutive cycles and
subtracts D. Fragments leave in intake order, so a fragment that waits
for credits also holds back the fragments behind it. The next fragment
may start in the cycle after the last word of the one before.

A channel returns one credit for each slot that its window base passes.
A credit return that arrives in the cycle in which a fragment for that
channel starts is counted in the same cycle: the counter becomes
``count - D + returned``.

Channel datagrams
-----------------

A channel cuts a fragment of L words into D datagrams in order. Datagram
``i`` (from 0) carries payload words ``i * P`` to ``min((i + 1) * P, L) -
1``, so every datagram but the last carries P words. Each datagram takes
the next sequence number, which starts at 0 after a core reset and wraps
at 2^32, and is stored in slot ``seq mod WINDOW_SLOTS``. Slots are used
strictly in sequence order.

On the MAC stream a datagram is 13 header words and then the payload,
two MAC words for each 64-bit payload word (bits 63:32 first).
``mac_last`` is set on the final payload word. With n payload words the
datagram is ``13 + 2n`` words long.

===== ======================================================================
Word  Contents (bits 31:24, 23:16, 15:8, 7:0)
===== ======================================================================
0     destination MAC bytes 0 to 3
1     destination MAC bytes 4 and 5, source MAC bytes 0 and 1
2     source MAC bytes 2 to 5
3     EtherType 0x0800, 0x45, TOS
4     IPv4 total length ``38 + 8n``, identification ``seq[15:0]``
5     0x40, 0x00 (don't fragment), TTL, protocol 17
6     IPv4 header checksum, source IP bytes 0 and 1
7     source IP bytes 2 and 3, destination IP bytes 0 and 1
8     destination IP bytes 2 and 3, UDP source port
9     UDP destination port, UDP length ``18 + 8n``
10    UDP checksum, ``seq[31:16]``
11    ``seq[15:0]``, ``event[31:16]``
12    ``event[15:0]``, session, flags
13 on payload
===== ======================================================================

The transport header is the 10 bytes from ``seq`` to the flags byte.
Flags bit 7 marks the first datagram of a fragment, bit 6 the last, bits
5:4 give the number of the channel that sends it (``channel_id``, which
equals the event number's low bits) and bits 3:0 the datagram's index in
its fragment.

The MAC addresses, IP addresses, ports, TOS, TTL and session come from
the channel's registers at the time the datagram is sent, so they may
only be changed while the channel is disabled and no datagram is being
sent. Datagrams already stored then go out with the new values.

Both checksums are the Internet one's-complement checksum. The IPv4
checksum covers the 20-byte IPv4 header. The UDP checksum covers the
pseudo-header (source IP, destination IP, 0x0011, UDP length), the UDP
header with a zero checksum, the transport header and the payload. A UDP
checksum that comes out as 0x0000 is sent as 0xFFFF. A resend is the
same datagram again, bit for bit, given unchanged registers.

MAC stream
~~~~~~~~~~

============ === ======================================================
Port         Dir Meaning
============ === ======================================================
mac<k>_valid out word valid
mac<k>_ready in  MAC takes the word at a rising edge with valid
mac<k>_data  out 32-bit word
mac<k>_last  out last word of a datagram
============ === ======================================================

Once ``mac<k>_valid`` is high it stays high, with data and last
unchanged, until the word is taken. A channel sends one word in every
cycle in which its MAC is ready and a datagram is under way, and starts
the next datagram in the cycle after the last word of the one before
when one is waiting. ``mac<k>_ready`` may change in any cycle.

Window, timers and resends
--------------------------

``base`` is the oldest sequence number not yet freed and ``next`` is one
past the newest complete datagram; a datagram whose payload is still
being written is not yet in the window. The window holds at most
``WINDOW_SLOTS`` datagrams.

Scheduling
~~~~~~~~~~

While ``CTRL.enable`` is 1, the channel picks the next datagram to send
whenever the header builder is free: the oldest datagram queued for
resend (counted from the base), else the oldest datagram that has never
been sent. A datagram being sent is read from its slot until its last
word has been handed to the output buffer. Clearing ``CTRL.enable`` lets
the datagram under way finish and stops further picks. The new value
acts in the cycle after the channel takes the register write, so a
datagram picked before then is still sent. The timeout wheel
keeps running while the channel is disabled, and resends that fall due
wait for ``CTRL.enable``. A datagram that is acknowledged before it was
ever picked is never sent. SENT and RESENT count at the pick.

Acknowledgment rules
~~~~~~~~~~~~~~~~~~~~

An acknowledgment reaches the channel as a session number, a cumulative
sequence number ``cum`` and a bitmap aligned to slot positions (see
Acknowledgment dispatch). In one cycle the channel:

1. drops it whole, counting it in ACK_DROPPED, unless ``SESSION`` has
   been written since the last core reset, its session equals
   ``SESSION`` and ``base - 1 <= cum <= next - 1`` modulo 2^32 (that is,
   ``(cum - (base - 1)) mod 2^32 <= next - base``);
2. otherwise acknowledges every datagram from ``base`` through ``cum``,
   and every datagram whose slot bit is set and whose sequence number
   lies strictly between ``cum`` and ``next``, and counts it in
   ACK_APPLIED;
3. cancels the timer and any queued resend of each datagram it
   acknowledges;
4. advances ``base`` past every acknowledged datagram that is not being
   read, stopping at the first that is unacknowledged, queued for resend
   or being read, and returns one credit for each slot passed.

Credits leave on ``credit_valid`` and ``credit_count`` in the cycle after
the base moves.

============================================ ============================
Requests that meet                           Outcome
============================================ ============================
acknowledgment for a datagram being sent or  the send completes; the
resent                                       datagram is acknowledged, no
                                             timer is armed, and the base
                                             passes it after its last read
acknowledgment in the cycle in which the     the pick stands and the
scheduler picks that datagram                datagram is sent once more;
                                             the base stops at the picked
                                             datagram in that cycle and
                                             passes it only after its last
                                             read
timeout and acknowledgment of one datagram   the acknowledgment wins
in one cycle
two acknowledgments for one channel in       applied in order, each in its
consecutive cycles                           own cycle, the second against
                                             the window the first left
datagram completes in the cycle an           the new datagram counts in
acknowledgment is applied                    ``next`` from the next cycle
slot written while it is read                cannot happen: a slot is
                                             written only after the base
                                             has passed it, and the base
                                             waits for the last read
============================================ ============================

Timeout wheel
~~~~~~~~~~~~~

The wheel has 32 buckets and a pointer that advances one bucket every
``TIMEOUT.tick`` cycles. When a datagram's last word is handed to the
output buffer and it is not acknowledged, its timer is armed in bucket
``(pointer + TIMEOUT.buckets) mod 32``. When the pointer moves onto a
bucket, every datagram armed there is queued for resend, and its timer is
spent: a datagram is queued once for each timeout, however long its resend
then waits for the MAC, and is armed again only when its resend's last
word is handed over. A timer armed on
the edge that moves the pointer uses the new pointer. The timeout is
therefore between ``(buckets - 1) * tick`` and ``buckets * tick``
cycles. A new ``TIMEOUT.tick`` takes effect at the next step of the
wheel. An acknowledgment applied in the cycle in which a datagram's last
word is handed over counts as acknowledged, and no timer is armed. A ``TIMEOUT.buckets`` of 0 is taken as 1 and a ``TIMEOUT.tick``
of 0 as 1.

Acknowledgments
---------------

============ === ======================================================
Port         Dir Meaning
============ === ======================================================
ack_valid    in  word valid
ack_ready    out high whenever the core is out of reset
ack_data     in  32-bit word
ack_last     in  last word of an acknowledgment datagram
============ === ======================================================

The acknowledgment stream carries IPv4 datagrams from the IPv4 header
on. An acknowledgment is exactly 10 words:

===== ==================================================================
Word  Contents
===== ==================================================================
0     0x45, TOS (any), total length 40
1     identification (any), flags and fragment offset (DF any, MF 0,
      offset 0)
2     TTL (any), protocol 17, IPv4 header checksum
3     source IP (any)
4     destination IP (any)
5     UDP source port (any), UDP destination port ``ACK_PORT``
6     UDP length 20, UDP checksum (nonzero)
7     channel (0 to 3), session, two bytes ignored
8     ``cum``
9     bitmap, two bytes ignored
===== ==================================================================

Bitmap bit ``i`` acknowledges sequence number ``cum + 1 + i``.

The receiver checks every field that the table fixes and both
checksums. A checksum is good when the one's-complement sum of every
16-bit word it covers, the checksum field included, is 0xFFFF; a UDP
checksum field of 0x0000 (no checksum) is rejected. An acknowledgment is dropped whole when any check fails, and
counted once in the first matching counter: ACK_BAD_FORMAT for a word
count other than 10, a wrong fixed field, a wrong port or a channel
above 3; ACK_BAD_CHECKSUM for a checksum mismatch or a zero UDP
checksum. A good one is counted in ACK_GOOD and dispatched. Whether the
reserved flag bit (word 1, bit 15) is checked depends on the revision
(see Revisions). An acknowledgment that is on the stream while
``ACK_PORT`` is written is judged by the old or the new port. The
acknowledgment stream does not
resynchronize after a core reset: the first word taken starts a
datagram, so the rest of a datagram cut by the reset counts once in
ACK_BAD_FORMAT.

Acknowledgment dispatch
~~~~~~~~~~~~~~~~~~~~~~~

The receiver rotates the bitmap to slot positions: the dispatched bit
for slot ``s`` is bitmap bit ``(s - cum - 1) mod WINDOW_SLOTS``. At 8
slots only bitmap bits 0 to 7 are used, and ``ackd_bitmap[15:8]`` is 0.

An acknowledgment reaches the window of its channel no more than 7
cycles after its last word. Latency is counted from the rising edge at
which the last word is taken at the pins (edge 0) to the edge at which
the channel's window state changes; the design takes 6.

Register ring
-------------

================= === ====================================================
Port              Dir Meaning
================= === ====================================================
ring_in_valid     in  ring word valid, on ``ring_clk``
ring_in_data      in  16-bit ring word
ring_out_valid    out ring word valid
ring_out_data     out 16-bit ring word
================= === ====================================================

A frame is four words on four consecutive valid cycles. A valid run that
is not a whole number of frames drops the incomplete frame.

===== ==================================================================
Word  Contents
===== ==================================================================
0     bits 15:12 node, 11:10 operation (01 read, 10 write), 9:8 status
      (00 request, 01 done, 10 error), 7:0 passed unchanged
1     address: bits 8:6 unit (0 to 3 channel, 4 top), 5:0 register,
      15:9 zero
2     data bits 31:16
3     data bits 15:0
===== ==================================================================

The node's number is 1. A frame whose node is 1 and whose status is 00
is addressed to this node, and it is an access when its operation is
read or write. Every other frame passes on unchanged, two ``ring_clk``
cycles later. The node
holds an access frame until the access ends and then sends it on with
status 01 and, for a read, the read data. It answers with status 10 and
unchanged data while the core is in reset, for a unit above 4, or for
operation 00 or 11 addressed to it.

Address bits 15:9 are not checked. A frame for another node passes on
as it came, even if it is incomplete, because the node has passed its
first words on before it could see the end. An incomplete access frame
for this node is dropped. An access of a core register takes 10 to 11
``ring_clk`` cycles (400 to 440 ns at the rated clocks), most of it in
the two synchronizers, counted from the edge at which the node takes the
frame's last word to the edge at which the next node takes the answer's
last word. In the same count a passed frame takes two cycles, and an
answer made in the ring domain (the error status, RING_OVERRUN) takes 6.
RING_OVERRUN is answered in the ``ring_clk`` domain with
status 01, even while the core is in reset, and a write to it is
ignored with status 01.

The ring master sends a frame only after the previous one has come back
round the ring. A frame whose first word reaches the node while it holds an access
(from taking it to the last word of its answer) is dropped, whatever its
node, and counted once in RING_OVERRUN at its fourth word, and the interface
assertion on the ring port reports it. The order of accesses is the
order of their frames.

Registers
---------

Registers are 32 bits. A write to a read-only register or to an
unmapped address is ignored; a read of an unmapped address returns 0,
and so do the bits of a register that the tables below leave out.
Counters wrap. A counter read returns the value before any increment in
the same cycle.

Channel registers (unit 0 to 3)

==== ============= ==== ========== ==========================================
Addr Name          Type Reset      Fields
==== ============= ==== ========== ==========================================
0x00 CTRL          rw   0          bit 0 enable
0x01 SESSION       rw   0          bits 7:0 session number
0x02 DST_MAC_HI    rw   0          bits 15:0 destination MAC bytes 0, 1
0x03 DST_MAC_LO    rw   0          destination MAC bytes 2 to 5
0x04 SRC_MAC_HI    rw   0          bits 15:0 source MAC bytes 0, 1
0x05 SRC_MAC_LO    rw   0          source MAC bytes 2 to 5
0x06 SRC_IP        rw   0          source IP
0x07 DST_IP        rw   0          destination IP
0x08 UDP_PORTS     rw   0          bits 31:16 source, 15:0 destination port
0x09 IP_FIELDS     rw   0x4000     bits 15:8 TTL, 7:0 TOS
0x0A TIMEOUT       rw   0x10_03E8  bits 20:16 buckets, 15:0 tick cycles
0x0B START_SEQ     rw   0          first sequence number, see below
0x10 NEXT_SEQ      ro   0          ``next``
0x11 BASE_SEQ      ro   0          ``base``
0x12 SENT          ro   0          datagrams sent for the first time
0x13 RESENT        ro   0          resends
0x14 ACK_APPLIED   ro   0          acknowledgments applied
0x15 ACK_DROPPED   ro   0          acknowledgments dropped (session, range)
0x16 FRAGMENTS     ro   0          fragments received
==== ============= ==== ========== ==========================================

A write to START_SEQ also sets ``base`` and ``next`` to the written
value, but only while the channel holds no datagram and no fragment is
being written (every credit returned). At any other time the register
takes the value and the window is unchanged. Idle means no occupied
slot, no fragment in progress and no datagram completing; a header word
that arrives in the same cycle is numbered from the new value. Words
still on their way through the top can't be seen by the channel, so
software writes START_SEQ only while the intake is quiet. The register
reads back the last value written. Software uses it to start a
session at a number of its choice; sequence numbers wrap from
0xFFFF_FFFF to 0.

Top registers (unit 4)

==== ================ ==== ========== ======================================
Addr Name             Type Reset      Fields
==== ================ ==== ========== ======================================
0x00 ID               ro   0x52554450 ASCII "RUDP"
0x01 ACK_PORT         rw   0xC350     bits 15:0 UDP port of acknowledgments
0x02 INTAKE_FRAGMENTS ro   0          fragments sent to the channels
0x03 INTAKE_PADDED    ro   0          fragments padded
0x04 INTAKE_CUT       ro   0          fragments cut
0x05 INTAKE_DROPPED   ro   0          fragments dropped
0x06 ACK_GOOD         ro   0          acknowledgments dispatched
0x07 ACK_BAD_FORMAT   ro   0          acknowledgments dropped on format
0x08 ACK_BAD_CHECKSUM ro   0          acknowledgments dropped on checksum
0x09 CONFIG           ro   —          bits 15:8 ``REVISION``, bits 4:0
                                      ``WINDOW_SLOTS``
0x0A RING_OVERRUN     ro   0          frames dropped at a busy node; kept in
                                      the ``ring_clk`` domain, cleared only by
                                      the ring reset, read without the core
==== ================ ==== ========== ======================================

Revisions
---------

The block changes after hand-off in metal alone where it can. Each
change of behaviour, in metal or in new base layers, raises ``REVISION``
(CONFIG bits 15:8), so that software can tell the revisions apart.
Everything in this document holds for every revision except what the
table below names.

======== ======== =========================================================
Release  REVISION Differences
======== ======== =========================================================
1.2      0        the base: the reserved IPv4 flag bit (word 1, bit 15) of
                  an acknowledgment is not checked
1.2.1    1        an acknowledgment whose reserved flag bit is set is
                  dropped whole and counted in ACK_BAD_FORMAT, like any
                  other wrong fixed field of word 1
1.3      1        identical to 1.2.1 in behaviour, on new base layers
                  (release 1.2.1's change is in the RTL); it draws less
                  power
1.4      1        identical to 1.3 in behaviour, on new base layers with
                  release 1.3's pins and clock latency
1.5      1        identical to 1.4 in behaviour: the 1K derivative
1.6      2        a channel drops every acknowledgment until ``SESSION``
                  is written after a core reset (Core reset alone), in
                  both products, in metal on release 1.5's base layers
======== ======== =========================================================

Releases 1.0 and 1.1 have no REVISION field, and CONFIG bits 15:8 read 0
there. Before release 1.6 (``REVISION`` 0 and 1), from a core reset
until ``SESSION`` is written, a channel applies every acknowledgment of
session 0, the register's reset value, that passes the other rules.

A revision number is given out once, across every base: it names a
behaviour, not a mask set. Release 1.3 reads 1 because it behaves as
release 1.2.1, and the next change of any base takes the next number
that no release has used (3), never a number that another base already
gives.

Throughput
----------

Each channel moves one 32-bit word per cycle while its MAC is ready. The
block takes one intake word per cycle when every MAC is ready two cycles
in three, under three conditions.

Fragments must carry at least 16 payload words. A fragment of L words
costs ``L + 1`` intake words and ``13 * D + 2 * L`` MAC words, which take
``1.5 * (13 * D + 2 * L)`` cycles at a ready rate of two in three. With
the four channels taking fragments in turn, each has ``4 * (L + 1)``
cycles for one fragment, so the rate holds while
``19.5 * D <= L + 4``. For D = 1 that is L >= 16. An 8-word fragment
reaches 83% and a 1-word fragment 36%.

The load must be balanced over the channels. Consecutive events of equal
size are. With sizes that differ by channel, the busiest channel sets
the rate: over a long run the intake rate is at most the intake words of
all fragments divided by the largest MAC time that one channel needs for
its own fragments. For example, with every fourth event at 512 words and
the rest at 16, channel 0 needs 1,692 cycles for each of its fragments
while the intake would deliver all four in 564, and the rate falls to
33%.

Acknowledgments must come back within the window. A channel writes D
datagrams every ``4 * (L + 1)`` cycles and holds at most
``WINDOW_SLOTS``, and the distributor must see D free credits before the
next fragment. The rate holds while the time from the start of a
datagram's write to the application of its acknowledgment stays under
``(WINDOW_SLOTS - D) * 4 * (L + 1) / D`` cycles: about 3,900 cycles at
64-word fragments and 1,000 at 16-word ones, at 16 slots.

The workload measures ``intake_rate_pct``, the intake words accepted per
100 cycles with the source always valid, on balanced fragments that meet
all three conditions; the goal is 100. Short and unbalanced fragments
are measured against the ceiling above.

Partition boundary
------------------

The partition ``rudp_channel`` has these ports. Every one is driven by
a flip-flop or goes straight to one, except ``mac_ready``, which drives
the load select of the two-entry output buffer at the south pins.

================== === ======================================================
Port               Dir Meaning
================== === ======================================================
frag_valid         in  fragment bus word for this channel
frag_data[63:0]    in  header word, then L payload words
frag_last          in  last payload word
credit_valid       out credits returned
credit_count[4:0]  out number of credits, 1 to ``WINDOW_SLOTS``
ackd_valid         in  acknowledgment for this channel
ackd_session[7:0]  in  its session number
ackd_cum[31:0]     in  its ``cum``
ackd_bitmap[15:0]  in  bitmap aligned to slots
reg_valid          in  register access, one cycle
reg_write          in  1 for a write
reg_addr[5:0]      in  register address
reg_wdata[31:0]    in  write data
reg_rvalid         out answer to every access, exactly 2 cycles after
                       ``reg_valid``
reg_rdata[31:0]    out read data (0 for a write)
channel_id[1:0]    in  channel number, tied in the top
mac_*              —   MAC stream, as above
================== === ======================================================

The fragment bus has no ready: a channel accepts every word.
