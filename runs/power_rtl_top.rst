Power recovery in the top's own units (release 1.3)
===================================================

Release 1.3 must bring the top with its partitions from 70.25 mW to
60.0 mW on the workload, the power goal of the top's sign-off limits.
With every partition at its own 6.9 mW goal, the top's own cells and
FIFO must lose about 1.85 mW. This record covers the top's side, that
is ``rudp_sender`` and the units that it holds outside the partitions.

Where the power went
--------------------

We read release-5's sign-off power per instance and its activity file
(toggles per second of each pin on the workload, against 2.4e8 for the
clock). The top's own cells and FIFO took 34.26 mW, of which the two
FIFO macros took 19.08 mW and the registers 7.70 mW. Most of the intake
and the fragment bus carry a new word every cycle at full intake and
have nothing to give. The stations of the other buses, the
acknowledgment receiver's word register and a few counters were clocked
every cycle and almost never changed:

=============================== ===== ============= ============ ==========
Register                        Flops Q toggles     Clock edges  Power
                                      per clock     per clock    (mW)
=============================== ===== ============= ============ ==========
``u_answer_station0..3`` data   128   0.0000        1.000        0.677
``u_ack_station`` data          56    0.0006        1.000        0.278
``u_register_station`` data     39    0.0000        1.000        0.201
``u_credit_station0..3`` data   20    0.0008        1.000        0.104
``u_fragment_station`` data     65    0.2456        1.000        0.730
``u_ack_receiver.word_data``,   33    0.2317        1.000        0.308
``word_last``
``u_distributor.credits``       20    0.0011        1.000        0.087
``u_intake.complete_count``     10    0.0003        1.000        0.053
``u_intake.stored``             10    0.0003        1.000        0.046
=============================== ===== ============= ============ ==========

The acknowledgment word register toggled on 23% of cycles though the
stream was valid on 16%, because the farm model drives other data
between acknowledgments. Its fan-out into the field checks and the four
running sums toggled with it.

The FIFO's SRAM ports were already enabled only for an access. Port A's
enable is ``write_enable_q``, which is high exactly when a word of a
fragment is written, and port B's is ``read_issue``, whose word is always
captured and queued. Over the workload window port A is enabled on every
cycle and port B on 99.7% of them, and each of those cycles is a real
access, so the 19 mW of the macros stays.

Changes
-------

Every new enable is a clock gate of ``rudp_clock_gate``, as the design's
existing gates are. We first wrote them as ``if`` enables, but synthesis
then gated only the answer and credit stations, in sets of four and five
bits, and left the other groups on enable multiplexers that still clock
every cycle.

``rudp_bus_station``
    The data register loads only when a valid bit is set (``|valid_in``).
    The valid register is unchanged and moves every cycle. All eleven
    stations take it, so the fragment bus, the acknowledgment dispatch,
    the register bus and the answer and credit buses hold their data
    between transfers. The station gained a ``test_mode`` input for its
    gate.

``rudp_ack_receiver``
    ``word_data`` and ``word_last`` load on ``ack_valid && ack_ready_q``,
    the same term that sets ``word_taken``. Every reader of the word is
    qualified by ``word_taken`` a cycle later, so nothing reads a held
    word as new, and no cycle is added.

``rudp_distributor``
    Each channel's credit counter loads when its credits are taken at a
    fragment's start or when a return arrives, the two terms of its
    next-state sum, and in reset.

``rudp_intake_fifo``
    ``stored`` loads when a write and a read do not come together
    (``write_enable_q != read_issue``), because a write and a read in one
    cycle leave it unchanged. ``complete_count`` loads on a fragment's
    last write or a fragment's start. Both gates open in reset too.

The gates on registers with an asynchronous reset take ``!rst_n`` as a
term, like the event counters, so that a simulation whose reset is low
from time zero still applies the reset on a clock edge.

Left as they were, with the reason:

* The intake's word, write, capture and queue registers, ``remaining``
  and the SRAM addresses change on nearly every cycle at full intake.
* Every valid register, by rule, and the one-bit stages of the receiver
  (``format_ok``, ``checksum_ok``), which are under the four bits that a
  gate pays for.
* The ring node's ``in_data_q`` and ``ring_out_data`` run on the 25 MHz
  ``ring_clk`` and took 0.034 mW together. ``ring_out_data`` is an output
  port, and holding it would change what the port shows between frames.
* ``channel_rst_n`` and the reset synchronizers.

No enable adds a cycle, and the acknowledgment latency stays at 6
cycles on every channel in the assertion run.

Repair of the ``test_mode`` tree
--------------------------------

The new gates add 18 loads to ``test_mode``. On the first build with
them (f5f1a2a's RTL), sign-off's electrical check failed on one leaf of
that tree, a ``sg13g2_buf_1`` driving 2.5 mm of wire to
``u_channel0/test_mode`` and five of the intake's gates:

::

  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_channel0/test_mode 2.904 ns (at most 2.507)

Both modes hold ``test_mode`` by case analysis, so the repair stages saw
no slew on its tree at all; the flow's own timer showed 2.66 ns on the
same pin once the case was lifted. A trial with a 1.0 ns transition limit
in the top's SDC did not help (2.604 ns, now against 1 ns), for the same
reason.

We first lifted the case for the design repair of both the clock tree
stage and the post-route stage. That mended the top, but it also rebuilt
the partition differently, though the partition's own tree had passed,
and its builder path from ``slot`` to ``udp_transport_sum`` lost 0.44 ns
in flat timing (+0.61 to +0.17 ns). The post-route repair (``flow/eco.tcl``)
now sizes test_mode's tree with the case lifted and puts it back after,
and the top's electrical check passes. Release 1.3 keeps that sizing and
repeats it after each round on the extracted wires (runs/release_1_3.rst).

Results
-------

All figures come from sign-off runs at the typical corner over the
workload window (50.8 to 251.8 us). Release-5 is the last clean run of
release 1.2. Build ref-main is commit b5f1d06 built and judged the same
way, so it shows what the base gives with today's flow. Build
pw-top is commit a35d718 (``make layout THREADS=4`` from an empty
build folder, then ``signoff run ... --only power``).

============================ ========== ========== ==========
Top's own cells and FIFO     release-5  ref-main   pw-top
============================ ========== ========== ==========
power_mw                     34.26      35.11      31.86
sequential_power_mw          7.70       7.80       5.86
clock_power_mw               2.93       2.76       2.54
combinational_power_mw       4.55       5.45       4.38
macro_power_mw (FIFO SRAMs)  19.08      19.10      19.09
internal_power_mw            27.67      27.71      25.60
switching_power_mw           6.59       7.39       6.25
clock gates                  29         29         47
============================ ========== ========== ==========

The gated groups fell from release-5's 2.48 mW to 0.86 mW. After the
change their clocks run on 0.5% of cycles or less, except the
acknowledgment station (1.6%, one cycle for each acknowledgment), the
acknowledgment word (16.4%, its real traffic) and the fragment station
(99.7%):

=============================== =========== ===========
Register                        Before (mW) After (mW)
=============================== =========== ===========
``u_answer_station0..3`` data   0.677       0.011
``u_ack_station`` data          0.278       0.006
``u_register_station`` data     0.201       0.000
``u_credit_station0..3`` data   0.104       0.006
``u_fragment_station`` data     0.730       0.728
``word_data``, ``word_last``    0.308       0.104
``u_distributor.credits``       0.087       0.004
``u_intake.complete_count``     0.053       0.005
``u_intake.stored``             0.046       0.000
=============================== =========== ===========

The rest of the saving is in the clock tree behind the new gates and in
the receiver's checks and sums, which no longer follow idle data.

Sign-off gave ``power_mw`` without the partitions, noting that it had
only their Liberty views. A partition counts with its own run, which
must be a whole passing one, and the partition here is still release
1.2's (9.00 mW in pw-top's ``--only power`` run), which would fail its
new 6.9 mW goal. By hand, the top comes to 31.86 + 4 x 9.00 = 67.85 mW
with release 1.2's partition, and to 31.86 + 4 x 6.9 = 59.46 mW with
partitions at their goal, under the 60.0 mW goal.

Timing of the top at sign-off (slack check, Liberty views of the
partition):

============ ========== ========== ==========
Slack        release-5  ref-main   pw-top
============ ========== ========== ==========
setup        +0.512 ns  +0.533 ns  +0.470 ns
hold         +0.095 ns  +0.105 ns  +0.095 ns
============ ========== ========== ==========

On pw-top's final database (flow extraction, slow corner for setup, fast
for hold) every gated register has at least 1.56 ns of setup slack
(into ``complete_count``, and 1.70 ns from ``word_data`` into the
field checks), and every new gate's enable at
least 2.71 ns of setup and 0.25 ns of hold. None of the gated registers
lies on a path under 0.5 ns.

The project's flat timing (``make flat-timing`` on pw-top's layouts and
sign-off parasitics) passes in both modes. In ``func`` it gives +0.471 ns
of setup at the slow corner and +0.089 ns of hold at the fast one
(ref-main: +0.534 and +0.099 ns). The worst hold path runs from the ring
input port into ``in_data_q``, which this change does not touch. The
planned buses keep at least +2.395 ns of setup (register bus back) and
+0.574 ns of hold (register bus out).

Function
--------

In pw-top, ``make ci-cases``, ``make assertions`` and ``make xcheck``
pass, and so does ``signoff run signoff/rudp_sender.toml --only
lock,design,bench,coverage,mutants`` (29 of 30 and 20 of 20 mutants
caught). Its one survivor inverts a bit of the queue bound in
``read_issue`` (``QUEUE_DEPTH`` read as 4), which the bench does not
tell from 5. That line is not one of ours. The partition's own function
run passes too.

Each case of ``tests/cases/enable_mutants/rudp_sender.tsv`` was applied
alone to a copy of the sources and run with ``--only design,bench``.
Fifteen of the eighteen fail the bench as they should. Three survive:

======= ================================================ ==========================
Case    Change                                           Why it survives
======= ================================================ ==========================
10      credit gates without ``!rst_n``                  the reset reaches these
14      ``stored`` gate without ``!rst_n``               registers asynchronously
18      ``complete_count`` gate without ``!rst_n``       in every bench run
======= ================================================ ==========================

``make xcheck`` also passes on all three. Sign-off's mutant proof found
the same drop on the credit gate equivalent. The term stays because the
event counters rely on it in the same way. The station cases change
the shared module, so each one breaks all eleven stations at once. They
show that a wrong station enable is caught, but not that each station's
enable is tested on its own.

Not done or not checked
-----------------------

* ``power_mw`` of the top with its partitions was not produced by
  sign-off (see above).
* DRC and LVS were not run on pw-top. Its other sign-off checks were run
  group by group: gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, corners, parasitics,
  constrained, exceptions and ir pass (static drop 0.64%), as does the
  project's scan shift through all five chains. The sdc check fails, as
  below.
* The per-gate report of enable slack against the gate's clock lead and
  of each gate's skew against the mean was not written. The figures
  above come from a timing session on the final database.
* Sign-off's sdc check fails at both levels, and so does ``make
  ci-early`` on the partition, with or without these enables, because
  neither level's SDC sets the 1.0 ns ``set_max_transition`` that the
  limits now ask for.
