Design review
=============

The plan was reviewed before design work by readers who had no part in
it and saw only the requirements (Banchory-RUDP requirements) and the
plan. A second reading of the plan followed. Each row gives the failing
case that was shown, its severity, the fix now in the specification
(doc/interface.rst and doc/plan.rst), and the test or run that covers
it. A test is named by its bench run (``+test=NAME``), a protocol model
by its file under ``protocol/``.

First review
------------

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
R1   serious  16 slots hold 100 to 115, 100 is lost, and a     Slots are used in sequence order, and credits  pipeline model; ``lost_one``
              bitmap frees 101 to 115. The 15 credits let the  are returned only as the base advances, which
              next fragment take 116, which maps to the slot   stops at an unacknowledged, queued or
              still holding 100.                               still-read slot.
R2   serious  A registered ``mac_ready`` leaves the sender     ``mac_ready`` drives only the select of a      ``workload`` (intake_rate_pct);
              unsure whether its last word went, so it can     two-entry output buffer at the south pins,     placed timing of the
              drive valid only every other cycle: 4 words in   held to 1.5 ns inside the partition.           ``mac_ready`` path
              12 cycles at ready 1,1,0.
R3   serious  One ``reg_valid`` reached all four channels, so  One ``reg_valid`` per channel and a tied       ``config``
              a write of channel 2's address changed every     ``channel_id`` input.
              channel's headers.
R4   serious  A cumulative number that frees only its own      Apply only if base - 1 <= cum <= next - 1      message model; ``bad_acks``
              slot resends earlier slots for ever after a      modulo 2^32, cum frees base through cum,
              lost acknowledgment; one that frees everything   bitmap bits count only between cum and next,
              up to it lets an old acknowledgment free new     first number after reset stated.
              slots after a core reset.
R5   serious  A ring reset cleared the request bundle between  Four-phase handshake, flags alone reset,       ``resets``
              core edges, and a short core reset could end     bundle in registers without reset taken on
              before the ring saw it.                          the synchronized flag, each reset at least 4
                                                               ``ring_clk`` cycles, error answer while the
                                                               core is in reset.
R6   serious  A core reset at word 100 of a 400-word fragment  The length field alone sets credits and bus    ``framing``
              made word 101 a header of length 3, and the      words, mismatches are padded or cut, illegal
              credit counter stayed four high.                 lengths dropped to ``in_last``, all counted;
                                                               after a reset the intake drops words through
                                                               the first ``in_last``.
R7   serious  Fragments under 16 words can't keep one intake   The specification states the size floor and    ``workload``; ``short``
              word per cycle on four MACs at two in three.     the acknowledgment round trip for full rate.
R8   minor    12 slots don't divide 8 KB into whole words,     ``WINDOW_SLOTS`` is 8 or 16 only.              ``wrap``
              and 2^32 mod 12 = 4 puts two live numbers in one
              slot at the wrap.
R9   minor    The partition's reset fanned out from its port,  ``rst_n`` is registered at the partition's     signoff ``clocks`` at the partition
              so every flop was a port register under the      pin.
              300 ps bound.
R10  minor    A flat 250 ps skew bound did not combine with    The bound was dropped; skew and insertion are  flat timing run
              the per-level port bound: a partition register   measured and reported with each bus's flat
              280 ps from its own mean passed at its level     slack.
              and failed flat.
R11  minor    The SRAM read capture has about 0.8 ns, not      Capture flops next to the macro pins, bank     placed and routed timing of the
              1 ns, and macro inputs need about 1 ns of hold.  select a cycle later, macro clocks planned      macro paths at both corners
                                                               0.5 ns early, hold buffers counted.
==== ======== ================================================ ============================================== ====================================

Second review
-------------

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
S1   serious  After a core reset alone a channel restarts at   Every datagram carries the channel's session   message model (session variant);
              0. The farm, expecting 10, answers cum = 9 to    number, and acknowledgments carry it back.     ``bad_acks`` (old acknowledgment
              the new 0 to 9, and the channel frees ten slots  Software writes a new ``SESSION`` after a      after a core reset, wrong session)
              the farm never kept.                             core reset before enabling the channel; the
                                                               window drops other sessions. The partition
                                                               gains ``ackd_session[7:0]``.
S2   serious  Every fourth event at 512 words and the rest at  The full-rate conditions add channel balance;  ``short`` (unbalanced mix against its
              16 overload channel 0; the intake falls to 33%   the workload uses consecutive events of        ceiling); ``workload``
              although every fragment meets the 16-word floor. equal size, and mixed sizes are measured
                                                               against their ceiling.
S3   serious  A read followed at once by another frame on the  The ring master keeps one frame on the ring;   ``ring`` (overrun); ring port
              ring has its answer and the second frame meet    a frame that reaches a busy node is dropped    assertion
              at ``ring_out``.                                 and counted in RING_OVERRUN.
==== ======== ================================================ ============================================== ====================================

The session number changes the partition's ports, so the change was
read again against the plan's pin and timing budgets: the ack dispatch
grows from 48 to 56 bits plus the valids, still one station in the
middle of the die, and the window compares 8 more bits in the cycle
before it applies the acknowledgment.

Found by the protocol models
----------------------------

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
M1   serious  An acknowledgment in the cycle in which the      The base also stops at the datagram picked in  ``protocol/`` window model (and its
              scheduler picks a timed-out datagram leaves it   that cycle, and passes it only after its last  failing variant); bench case of an
              acknowledged, unqueued and not yet read, so the  read.                                          acknowledgment swept over the pick
              base passed it and returned its credit while the                                                cycle
              header builder was about to read the slot.
==== ======== ================================================ ============================================== ====================================

Compact outline
---------------

The plan's section on the compact outline of release 1.1 was read
against the requirements and the budgets, with the same rules.

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
C1   high     With the FIFO macros at the north-west corner    The north pins stay over the east column, and  trials corner-2 and columns-2
              and a 270 um strip, 40 um are left under them,   the strip is sized for the crossing: 302 um    (runs/compact_outline.rst); in
              about 190 tracks on Metal3 and Metal5, for about to the die's edge, 61 um under the macros.     release-4 the top's global route
              214 nets to ``u_channel0``'s north pins, since   The FIFO macros over the SRAM columns were     peaks at 161% under the second
              the macros block Metal1 to Metal4.               tried and failed global routing.               macro (0.7% of the die over 100%),
                                                                                                              and detailed routing ends with 0
                                                                                                              violations
C2   medium   The outline arithmetic left out release 1.0's    The plan derives both outlines with the real   floorplan logs of release-4; die
              margins, so a 4140 x 1380 um die left a 262 um   margins, and the partition is snapped to rows  area goals in its sign-off
              strip, below the 272 um floor, and a 1010 x      within its goal (1,096,778 um2).
              1088 um partition was 580 um2 over its goal.
C3   medium   The turned-SRAM candidate was stated as 920 um   Candidate dropped; the plan states why.        none needed
              wide. With its pin channels it is 985 um, which
              leaves 25 um of south edge for 35 MAC pins at a
              width of 1010 um.
==== ======== ================================================ ============================================== ====================================

Findings on release 1.0
-----------------------

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
F5   medium   The placer put ``u_distributor`` at x = 2056 um  The floorplan holds the intake and             ``check_floorplan`` on the top (90%
              and ``u_ack_receiver`` at x = 2880 um, while the distributor beside the FIFO macros, the        of each unit's cells in its region),
              plan and the station anchors assumed the west    receiver at the east end and the ring node at  run release-4
              and east ends.                                   the middle of the north edge, and the anchors
                                                               are those regions' edges.
F6   minor    The README's picture showed a bar down the       The picture is drawn without the supply pins'  pictures of release-4
              middle of the die: the markers of the top's      markers. The pins in the DEF and LEF match
              TopMetal2 supply pins, drawn at the centre of    their straps.
              their die-wide straps.
F7   high     ``scan_en`` was held by case analysis in both    Shift mode times ``scan_en`` as data to every  sign-off of both levels and flat
              modes, so the scan-enable network to every scan  scan flop, at both corners, with a port budget timing in shift mode, run release-4
              flop, and its change between shift and           that gives the tester's timing; ``test_mode``
              capture, was never timed.                        stays held.
F8   minor    ``make signoff`` rewrote ``doc/budgets.rst`` and The sign-off writes the tables under           ``docs-update-selftest``; a clean
              ``doc/bus_plan.rst`` with "run unnamed".         ``build/docs``, and ``make docs-update          checkout after the release run
                                                               RUN_NAME=...`` alone updates ``doc/``.
==== ======== ================================================ ============================================== ====================================

Spare cells and the first metal-only change (release 1.2)
---------------------------------------------------------

One reader reviewed the plan's section on spare cells and metal-only
changes against the requirements, looking for cases in which the base
or the change could not pass sign-off or could not be made in metal
alone. The last three rows are faults that release 1.1's own results
showed.

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
E1   medium   Spare flops made untouchable at placement stop   Spare gates and tie cells are untouchable from clock tree stage of both levels with
              the tree builder, and hanging one on the tree    creation. The spare flops are clock sinks      the spares, sign-off's fanout check
              later puts a ninth sink on a leaf at the fanout  from creation and are fixed only after the     (run release-5); the floorplan check
              limit of 8.                                      tree and its repair.                           (every cluster fixed, inputs tied)
E2   medium   The change's detailed route, left alone, moves   Every other net is held as special wiring in   the change's sign-off: ``frozen``,
              neighbouring wires and the clock trunk; a moved  a scratch session while the changed nets are   antenna and the nets-rerouted goal;
              trunk shifts arrivals where top hold is under    routed; antennas are met by layer changes,     flat timing of the changed top at
              0.1 ns, and a diode is a new cell.               never diodes; flat timing runs again.          slow and fast (run release-5)
E3   medium   A revision bit of a tie-high and a tie-low with  All 16 revision cells are kept from synthesis  the floorplan check of both
              only one connected loses the open one in         on, untouchable in layout from the floorplan,  releases (16 cells, one of each pair
              synthesis, and tie repair replaces the           held in the ring node's region and counted.    connected); the change's ``frozen``
              connected one, so the change has no cell.                                                       check
E4   low      The base's ``REVISION`` changes the ring         The plan names the register read and the       every bench run reads CONFIG whole
              node's read and the specification, and release   ``REVISION`` check as the only RTL and bench   (0 in release 1.2, 1 under the
              1.1's bench never reads CONFIG[15:8], so a base  changes of the base.                           change's patch); a base built at
              built at revision 1 would pass every run.                                                       revision 1 fails all 11 runs
F9   medium   ``scan_en`` had 2,109 buffers in 41 levels and   The placement stage builds the tree by plan    sign-off of both levels and flat
              up to 13 ns of insertion at the slow corner:     (groups of eight by location, trunk buffers    timing in shift, the tree report of
              chains from timing-driven placement and hold     along the strip) and no later repair may       each stage (runs scanen-1 and
              buffers from the top's 0.2 ns margin.            change it; the margin is dropped.              release-5)
F10  medium   The partitions' registers arrived about 0.3 ns   Buffers in front of each partition's clock     the clock balance lines of the tree
              before the top's own: the tree builder balances  pin at the tree, trimmed after routing, bring  and repair stages; flat clock
              a partition's pin by the view's latest path, and the partitions' mean to the top's own.         arrivals in the hand-off (run
              the placement estimate reads the long wires to                                                  release-5)
              the four pins slower than they route.
F11  minor    The top's picture shows 21 signal nets on        The top's global route keeps no TopMetal2      trial cover-1 and the pictures of
              TopMetal2 across ``u_channel1``. They couple     capacity over the partitions.                  run release-5
              into the partition's TopMetal1 wires, which
              neither extraction sees, and make one instance
              differ from the other three.
==== ======== ================================================ ============================================== ====================================


Power recovery (release 1.3)
----------------------------

Two readers reviewed the plan's section on power recovery against the
requirements, one across function, modes and budgets, and one at the
clock gating, the transition limits and the spare pins (rows P1 to P8).
Rows G1 to G5 are gaps that the review of release 1.2.1 found in its
constraints and layout. Release-8 is the sign-off run of release 1.3.

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
P1   high     With release 1.2.1's change in the RTL, its      Release 1.3 takes the release 1.2 build and    CI on a clean clone; the releases
              patch no longer applies, so CI fails, and make   its metal-only change out of make and CI;      table rebuilds 1.2.1 at its own
              signoff would run the change on release 1.3's    1.2.1 is rebuilt from its own commit; the      commit; ``eco-selftest`` in CI
              top and judge the frozen 1.2.1 top by the new    change's stage and checks stay in the flow     (eco/README.rst)
              limits.                                          without a patch.
P2   high     Enables as first worded change the function:     Each enable is the OR of every event that      the locked testbench, every run;
              builder stages loaded at a datagram's start      writes the register, from its own next-state   equivalence of the partition;
              sample the previous sequence number, and a       logic; a pipeline stage is enabled by its      sign-off's mutants; 56 enable
              window enabled on an acknowledgment or a send    start delayed by its depth; no enable adds a   mutants (``make enable-mutants``,
              alone never queues a resend.                     cycle.                                         five listed survivors from 1.4)
P3   high     A Metal2 obstruction over the spares blocks      Spare and revision nets are routed first,      ``make spare-access`` on the final
              their own tie and clock wires, stays in the      other nets' Metal2 is kept off their pins for  DEF of both levels, with bad cases
              frozen database and leaves open outputs and      the rest of routing, and the obstructions are  in ``checks-selftest``
              open tie cells exposed.                          removed before each stage saves.               (runs/spare_access.rst, release-8)
P4   medium   Release 1.3 and release 1.2.1 both read          1.3 keeps 1 (same behaviour) and joins the     the locked testbench's CONFIG read;
              ``REVISION`` 1 on different masks, and the next  specification's revision table; a number is    doc/interface.rst, section Revisions
              change of either would take 2.                   given out once across both bases.
P5   medium   The top's goal did not follow from the           The partition's goal is 6.9 mW, so the top's   sign-off's power goals at both
              partition's: 4 x 7.2 + 19.08 + 13.2 = 61.05 mW   own cells must come down by 1.85 mW.           levels (release-8)
              is over 60.0 mW.
P6   medium   A gate at the top of a deep subtree sees its     Enables timed with each gate's lead from       ``make clock-gates`` after the tree
              clock ahead of its registers (0.23 ns fast,      placement on; gates cloned per leaf cluster    and after routing at both levels;
              twice that slow), so an enable that synthesis    where the enable is short of time; a group     sign-off's gating check (release-8)
              accepted fails after the tree.                   can be left ungated in the settings.
P7   medium   Gated launch registers arrive after ungated      The tree is balanced through the gates; each   the per-gate skew in ``make
              capture registers, which takes the partition's   gate's skew against the mean is reported; the  clock-gates``; partition sign-off
              builder-to-checksum margin.                      builder's ``slot`` register stays ungated.     setup (release-8)
P8   medium   In shift ``scan_en`` is held to 1.0 ns, but its  The tree is sized for 0.5 ns on the placement  ``make scan-enable-slew`` on the
              tree, fixed from placement and sized to 0.664 ns estimate (about 0.6 ns at sign-off) with a     final layout; sign-off's electrical
              on the estimate, gains from routing and          1 mm reach, and post-route repair only resizes check in shift at both levels
              sign-off's RC.                                   its cells.                                     (release-8)
G1   high     Neither SDC set a transition limit, so repair    Both levels set 1.0 ns on data and 0.23 ns on  sign-off's sdc and electrical
              worked to the library's 2.5 ns, and the clock    clock paths in every mode, derived in the      checks; ``make clock-slew`` with a
              slew check passed with no limit to measure.      plan; the clock slew check fails on an SDC     bad case without the limit;
                                                               without a clock path limit.                    hand-off SDCs (release-8)
G2   high     50 of the top's 144 spare and tie cells had a    As P3.                                         as P3
              pin under another net's Metal2 (a later count
              of every pin: 174 pins in the partition, 81 in
              the top).
G3   medium   The mean ``clk`` insertion grew from 1.94 to     The cause is the tree builder's choice of      the insertion delay per level in
              2.38 ns at the slow corner when 14 spare flops   trunk when its sinks change; it moved by up    ``make clock-gates`` and in the
              joined the partition's tree.                     to 0.15 ns between related builds. It is       release record (release-8)
                                                               reported per level, not bounded.
G4   medium   Flat timing ran at the slow and fast corners     The typical corner joins flat timing in both   ``make flat-timing`` (release-8)
              only.                                            modes.
G5   low      The block's speed ceiling was not stated.        The plan derives it from the SRAM read at the  doc/plan.rst, section Speed
                                                               slow corner (about 130 MHz), and the           ceiling; doc/integration.rst,
                                                               integration notes give it.                     section Clocks
==== ======== ================================================ ============================================== ====================================


Hand-off hardening (release 1.4)
--------------------------------

One reader reviewed the plan's section on release 1.4 for cases in which
it fails in operation, at mode changes and corners, or against the
budgets (rows H1 to H3), and found no failing case in the pin freeze.
Release-10 is the sign-off run of release 1.4.

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
H1   high     The balance step put whole buffers in front of   Each balance buffer takes the size that lands  ``make clock-balance`` on the flat
              each partition's ``clk`` pin and stopped within  closest (0.04 ns or finer); the flow reads its timing at slow, typical and fast,
              half a buffer (about 0.07 ns), and sign-off's    extraction at sign-off's max and min RC and    with bad cases in
              RC reads the top's trunk nets up to 1.22 times   balances again after routing, through the      ``checks-selftest``; the goal is
              the flow's figure, so a 0.05 ns goal would fail  gates as well; the goal is 0.10 ns at every    met in release-10
              one partition in most builds.                    corner and 0.40 ns of spread at slow.
H2   high     A MAC held not ready before a timed-out slot's   The stall starts after the resend is picked    the last phase of the ``timeouts``
              resend is picked does not reach the ``armed``    and has started to go out, and lasts more      run; ``make enable-mutants`` (51 of
              enable fault: a second pass over a queued slot   than a turn; the bench expects exactly one     56 caught, the ``armed`` mutant
              changes nothing.                                 resend until the new timer falls due.          among them)
H3   medium   The pins were frozen but not the clock latency   The top's own mean stays within 0.05 ns of     ``make clock-balance``; the
              that the chip balances to and the port budgets   release 1.3's at each corner (2.365, 1.459,    integration notes' clock table
              count from; rebuilding the tree moves the top's  0.942 ns), reported and bounded by the same    against release 1.3's (release-10)
              own mean by up to 0.15 ns between close builds.  clock check.
==== ======== ================================================ ============================================== ====================================


The 1K derivative (release 1.5)
-------------------------------

Two readers reviewed the requirements and the whole plan, looking for
cases in which the plan's section on the 1K derivative fails in
operation, at resets, modes and corners, or against its budgets (rows
D1 to D6). The results of the release run, release-12, follow the
table.

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
D1   high     The flow found its SRAMs by the 512 x 32's name. The flow reads each level's SRAM masters from  ``make check-sram-selftest`` (a
              Built with those scripts, the derivative's 1K    its design description, and a step stops where layout step seen to fail on a
              macros stay on the register tree with no lead,   the netlist lacks a listed SRAM. The macro     missing SRAM); ``make read-path``
              and the read path, which needs 8.35 to 8.42 ns,  clock's lead is planned at 0.6 to 0.9 ns at    (the read path per macro at the slow
              fails by up to 0.09 ns. The hold margin step     the slow corner. Release 1.4 is rebuilt from   corner, at least 0.2 ns); the
              finds no SRAM and returns silently, and          the changed sources and must give the same     release run's record check of
              placement takes the 1K macros for partitions and result (equivalence, pins, sign-off's record   release 1.4
              lifts the logic under them to about y = 825 um,  of release-10).
              800 um from the MAC pins and the 1.5 ns
              ``mac_ready`` path. The plan also claimed that
              release 1.4's scripts stay unchanged.
D2   high     A depth taken from the level's configuration     The depth is a parameter of each wrapper       ``make check-srams`` (the derivative
              reaches every instance of the shared SRAM        instance. The FIFO passes 512, and only the    top's synthesized netlist has 2 x
              wrapper. Set to 1024 at the top, it makes the    retransmit buffer reads the package constant   512x32 and 8 x 1024x32); the top's
              intake FIFO 8 KB in two 1K macros, which needs a that ``RUDP_RETX_1K`` sets, which both of the  testbench on the derivative
              strip of about 437 um (a die of about 6.14 mm2,  derivative's design descriptions define.       (sign-off's bench of
              over 5.6 mm2) and about 26 mW. Set only in the                                                  ``rudp_sender_1k``)
              partition's description, it leaves the top's
              bench, coverage and mutants on release 1.4's
              buffer.
D3   medium   The flow took the level's name as the synthesis  The top module comes from the design           sign-off's levels check of
              top and the linked design, so                    description, and the level's name sets only    ``rudp_sender_1k`` on
              ``rudp_channel_1k`` finds no module. Run as      folders, settings, limits and pins. The        ``rudp_channel_1k``'s run
              ``rudp_channel``, it reads release 1.4's pins    derivative top's partition macro takes its
              (north pins at y = 1076.94 um over a die about   views and sign-off report from
              1002 um tall) and overwrites release 1.4's       ``rudp_channel_1k``'s build.
              build. The derivative top's ``rudp_channel``
              macro takes release 1.4's partition run for its
              levels check and power.
D4   medium   The plan built the derivative outside ``make     ``make signoff`` builds and signs off all four CI on a clean clone; the release
              signoff`` and CI, so a change to a shared file   levels from one clean checkout. CI runs the    run
              (the package, the retransmit buffer) passes both lock, design and bench groups and the
              while the derivative no longer builds.           placement checks of both products.
D5   medium   The power estimate started from release 1.2.1's  The estimate is corrected and marked as one    sign-off's power at both derivative
              SRAM power (1.25 mW a partition). Release 1.3    until sign-off measures the derivative's       levels; the integration notes'
              brought it to 0.76 mW, so the cost is about 0.27 workload.                                      comparison with release 1.4
              mW a partition and 1.1 mW in all, not 0.4 and
              1.8 mW.
D6   medium   The derivative contradicts the requirements'     The plan states the departure. Release 1.4     the README's derivative table
              memory clauses (four 512 x 32 macros in two      remains the product that meets those clauses,
              64-bit banks per channel, 18 SRAMs), so a target and the derivative's target table names the
              table that claimed them would be false.          departure instead of claiming those rows.
==== ======== ================================================ ============================================== ====================================

Results of release-12 (commit bcfef0e) and the hand-off at da81260:

- D1: ``make check-sram-selftest`` stops the floorplan with "lists the
  SRAM masters RM_IHPSG13_2P_512x32_c2_bm_bist in its design
  description, and the layout has none of them", in CI. The read path
  of each 1024 x 32 keeps +0.600 and +0.663 ns at the slow corner with a
  lead of 0.760 and 0.821 ns. Release 1.4's two levels passed sign-off's
  record check against release-10, every compared figure the same.
- D2: ``make check-srams`` counts 2 of 512 x 32 and 8 of 1024 x 32 over
  the derivative's synthesized netlists (18 of 512 x 32 for release
  1.4), and the top's testbench passed all its runs on the derivative
  in sign-off's bench, gate-level simulation and mutants.
- D3: sign-off's levels check of ``rudp_sender_1k`` passed on
  ``rudp_channel_1k``'s own run, which it names.
- D4: CI ran both products on a clean clone (11 of 11 steps, 825 s), and
  ``make signoff`` signed off all four levels.
- D5: the derivative draws 5.45 mW a partition and 55.20 mW for the top
  with its partitions, against 4.94 and 51.72 mW. That is 0.51 and 3.48
  mW more, against the corrected estimate of 0.27 and 1.1 mW; the
  integration notes break it down, and both stay under the goals by
  sign-off's figure. The excess is sign-off's weighting of the SRAMs'
  write and read states by the square of their tied enables' duty,
  which doubled in the derivative (runs/sram_power.rst). Counted once
  per access (``make macro-power``), the derivative costs 1.23 mW a
  partition and 6.38 mW in all, and neither product meets its power
  goal (signoff/pending).
- D6: the README's derivative table states the memory departure in its
  first row.

The same reading corrected two figures. The outline rule rounds up to
259 rows, so the partition is 1018.08 x 1001.70 um and the die 4192.80 x
1334.34 um, 5.4% smaller than release 1.4's, with room under its goal
for a strip of at most about 303.7 um. The 1K macro has one more address
bit on each port. The readers found the macro figures, the read path
with a lead of 0.6 ns or more, the pin positions on the new outline, the
testbench's reach into the design (its ports and ``u_window`` only) and
the renaming in the hand-off sound.

The session mend in metal (release 1.6)
---------------------------------------

One reader reviewed the requirements and the plan's section on the
session mend in metal, with the change's patch and edit scripts, looking
for cases in which the change fails in operation, at resets and in test,
or in sign-off and the hand-off (rows M1 to M3).

==== ======== ================================================ ============================================== ====================================
Row  Severity Failing case                                     Fix                                            Covered by
==== ======== ================================================ ============================================== ====================================
M1   medium   ``test_mode`` holds the channel's reset off and  The AND takes the flag or ``test_mode``, from  sign-off's equivalence (functional
              no chain loads the flag, so in test the flag is  a spare OR on a net of ``test_mode``'s buffer  mode) and electrical check of each
              unknown, and the AND that joins it to            tree beside it. The flag, its OR and buffer    changed partition; the scan shift
              ``ack_valid_q`` gives an unknown ``apply``       and the bypass's flag input stay untested,     check with the edit's spare list
              whenever ``ack_valid_q`` is 1. Every fault of    and the plan and README say so.                (release-24)
              the window that needs an applied acknowledgment
              to show would be lost to the patterns, not four
              cells. The plan said the patterns set the flag
              by its reset.
M2   low      The edit's report and log listed only the trim   The trim data has a list of its own, and the   ``reports/eco_edit.rpt`` of every
              data, because the list of changed nets was       report lists every new and changed net.        changed level (release-24)
              overwritten before it was written.
M3   low      The specification's revision table named the     A sentence under the table says what releases  none (document)
              rule only for 1.6, while the sections on the     before 1.6 do from a core reset until
              core reset and the acknowledgment rules state    ``SESSION`` is written.
              it for every revision, so a part of release 1.5
              would be judged against the wrong rule.
==== ======== ================================================ ============================================== ====================================

The reader found sound the patch's flag, set by the decode that opens
``SESSION``'s gate, the flag's reset from the same tree root as
``SESSION``'s registers, the query that finds the join gate and fails
on anything but one gate, the revision bits, and the nets that each
changed level routes against its bound. The first release run of the
change, release-22, was stopped for M1 after its first partition passed
sign-off.
