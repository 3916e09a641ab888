Protocol models
===============

A channel's window and its exchange with the DAQ farm are checked by two
Murphi models in ``protocol/``, run by ``make model`` (outside CI). The
model checker comes from the Debian package rumur, whose generated C is
compiled with ``-O2 -mcx16`` and run on 8 threads. A run fails when a
property fails, when a variant that must fail passes, or when it has not
finished after 10 minutes. Both models are cut to the smallest size at
which requests still collide:

=========================== ============== ===================================
Size                        Model          Design
=========================== ============== ===================================
Window slots                4              16 (8 allowed)
Sequence numbers            modulo 8       modulo 2^32
Datagrams per session       9 (one wrap),  unbounded
                            5 after reset
Sessions                    2 (one reset)  256
Messages in flight          2 each way     unbounded
Wheel buckets               2              32
Datagram on the bus         1 or 2 words   up to P + 1 words
Datagram on the MAC         1 header word  13 header words
                            and its words  and two per payload word
Fragment                    1 or 2         up to ``WINDOW_SLOTS``
                            datagrams      datagrams
=========================== ============== ===================================

Message model
-------------

``protocol/messages.m`` has one channel, the farm and a network that
loses, duplicates and reorders in both directions. The channel completes
datagrams into its window, sends each once in sequence order and resends
any sent and unacknowledged one on a timeout, which may fall at any time.
The farm keeps its session, ``cum`` and the bitmap of what it holds after
``cum``, and answers every datagram of its session with
(session, ``cum``, bitmap of ``cum + 1`` to ``cum + 4``). It restarts at
sequence number 0 when it sees a newer session and drops older ones
without an answer. A core reset empties the channel's window and leaves
it waiting until software writes the next session.

Every message is handled explicitly in every state, and a combination that
cannot happen is an error: an acknowledgment of the channel's own session
beyond ``next - 1``, or a datagram beyond the farm's window. The checks
are:

* ownership: the base never passes a sequence number that the farm does
  not hold in the channel's current session,
* data: the farm takes each datagram for the sequence number that it
  really has, so it delivers each datagram of a session once and in order,
* no deadlock: from every state some run without further loss ends with
  the session's datagrams acknowledged and delivered (a liveness
  property).

The variant without the session check (``SESSION_CHECK`` false) must fail
on ownership.

Window model
------------

``protocol/window.m`` is the channel's pipeline, one rule per clock
cycle, with the slot table (sent, acknowledged, queued, armed and bucket,
length, and the sequence number whose payload the slot holds), the
distributor's counter and the registered credit return. In each cycle the
environment chooses whether the MAC is ready, whether the wheel steps,
the fragment bus word (or the start of a fragment when the counter allows
it) and one acknowledgment. The acknowledgment may name any datagram whose
first send has ended, as any subset, repeated or old. Old ones cover every
``cum`` that the range check must drop.

In one cycle the header builder reads its slot and may hand over its last
word, the scheduler picks when the header builder was free, the
acknowledgment is applied, the wheel steps and queues what falls due, a
read that ends arms its timer, the base advances and the segmenter writes
the slot at ``next``. Every decision is taken on the registered state.
The checks are:

* ownership: the segmenter never writes a slot that is in the window,
  being read or picked in the same cycle,
* data: every payload word read comes from the datagram stored for its
  sequence number,
* order: first sends leave in sequence order, and no new datagram is
  picked while a resend is queued,
* credits: counter, credit in return, credits held by the fragment in
  progress and slots in the window add up to ``WINDOW_SLOTS``,
* no deadlock: from every state the channel empties its window within 40
  cycles when no fragment starts, the MAC is always ready and every sent
  datagram is acknowledged.

The variant in which the base may pass the datagram picked in the same
cycle (``PICK_HOLDS_BASE`` false) must fail.

Results
-------

Figures from one ``make model`` on 8 threads. The state counts of the
failing runs change from run to run with the threads' timing.

====================== ========= ========== =====================================
Run                    States    Time (s)   Result
====================== ========= ========== =====================================
messages               5,746,244 103        no error
messages, no session   254       under 1    fails on ownership, as expected
window                 209,560   118        no error
window, no pick hold   216       under 1    fails on order, as expected
====================== ========= ========== =====================================

Findings
--------

Without the session number an old acknowledgment frees a slot of the new
session. This is the expected failure of the message model, and the
specification's session rule (Core reset alone) closes it.

The window model found one hole in the acknowledgment rules as written.
An acknowledgment that arrives in the cycle in which the scheduler picks
its datagram for a resend leaves the pick standing. But in that cycle the
datagram is acknowledged, no longer queued and not yet read, so the base
passes it and returns its credit while the header builder is about to
read the slot. The resend's end then arms a timer on a freed slot, whose
later timeout queues a resend outside the window, and with a full window
the segmenter can write the slot during the read. The shortest run takes
five cycles: a one-datagram fragment, its pick, two words out, and a wheel
step that queues its resend. From there the drain check picks the resend
with ``cum`` = 0 in the same cycle, and the stray timer later breaks the
order check. The fix is that the base also stops at the datagram picked in
the current cycle, as it does at one being read. With that rule every
check passes.

Decisions
---------

The rules left these points open, and the models take them as follows:

* The base stops at the datagram picked in the current cycle (see
  Findings).
* A datagram counts as being read in the cycle in which its last word is
  handed over, so the base passes an acknowledged one in the next cycle.
* The scheduler picks only when the header builder was free at the start
  of the cycle, so one cycle separates two datagrams on a channel.
* The acknowledgment is applied before the wheel's scan and before a
  read that ends arms its timer, so in either meeting the acknowledgment
  wins.
* The farm drops a datagram of an older session without an answer, and a
  channel waiting for its session drops every acknowledgment.

Bench scenarios
---------------

Each counterexample is written as a directed test at the design's size.
Cycle numbers count from the first cycle of the scenario.

Old acknowledgment after a core reset (message model, no session):

1. With session 1 written, send a fragment of one datagram (sequence 0)
   and hold the farm's answer.
2. Assert the core reset, then write session 2 and set ``CTRL.enable``.
3. Send a fragment of one datagram (sequence 0 of session 2) while the
   MAC is held not ready, so it is stored but not sent.
4. Deliver the held acknowledgment (session 1, ``cum`` = 0, bitmap 0).

Expected: ACK_DROPPED counts 1, ``BASE_SEQ`` stays 0, no credit is
returned, and sequence 0 of session 2 is sent when the MAC becomes ready.

Acknowledgment in the cycle of a resend's pick (window model):

1. Send one single-datagram fragment (sequence 0), let its last word
   leave and withhold the acknowledgment until its timeout queues the
   resend. Fill the rest of the window with fragments whose datagrams
   the MAC has not yet taken.
2. Time the acknowledgment (``cum`` = 0) to be applied in the cycle in
   which the scheduler picks sequence 0 for its resend (the first cycle
   after the previous datagram's last word).
3. Hold ``mac_ready`` low for some cycles during the resend, and keep a
   fragment waiting for credits.

Expected: sequence 0 is sent once more in full, ``BASE_SEQ`` stays 0 and
no credit is returned until the cycle after its last word, no fragment
word is written to slot 0 during the read, and no further resend of
sequence 0 follows (RESENT counts 1).

What the models leave out
-------------------------

The message model bounds a message's life: a datagram or acknowledgment
is removed once its receiver is 4 sequence numbers past it. With numbers
modulo 8 an older one would be taken for a new one, which the 32-bit
numbers rule out in practice. Its acknowledgments are not range-checked
against a network that invents them, and it has no payload, checksums or
counters.

The window model has one channel and one session (the message model
covers sessions), takes its acknowledgments straight at the window
register, and fixes ``TIMEOUT.buckets`` at 1 with a wheel that steps in
any cycle, which covers every ``TIMEOUT.tick``. It leaves out
``CTRL.enable``, ``START_SEQ``, the output buffer and the header contents,
and it models the farm's lifetime the same way as the message model.
