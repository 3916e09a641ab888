Partition port budgets
======================

The channel partition ``rudp_channel`` is signed off on its own, against
the port constraints in ``constraints/rudp_channel.ports.sdc``, and the top
is signed off with the partition's timing views in place. Every path that
crosses the partition's boundary therefore has two owners. For each port
group the constraint gives the top a share of the cycle and leaves the
rest to the partition, and the two shares must add up to the period, or a
path could pass both sign-offs and still fail on the chip. This document
gives the split for each port group and the slack measured on both sides
of the boundary, in the partition's own timing and across both levels
flat.

How the cycle is shared
-----------------------

Every budget counts from the mean clock arrival at the registers, so a
boundary path runs from a register on one side to a register on the
other, and the two shares plus the setup uncertainty make up the period
of 8.333 ns. For a partition input the top's share is the input delay and
the partition keeps the period less that delay and the 0.25 ns setup
uncertainty. For an output the top's share is the output delay, and the
partition keeps the same remainder from its launching register to the
pin. The capture register's setup time comes out of the share of the
side that captures. Every port also has a minimum delay of 0.0 ns, so the
partition's hold is checked as if the top's side of the path took no time
at all, with the 0.05 ns hold uncertainty on top.

The requirements give budgets only for the top's own ports (Banchory-RUDP
requirements, Targets): 3.8 ns for the intake, 5.4 ns each way for the MAC
ports, 4.2 ns for the acknowledgments and 16 ns for the ring on its own
clock. Of these only the MAC ports reach the partition. The other
partition ports face the top's strip, where both ends of every path are
our own registers, so their split is ours to choose.

North ports
~~~~~~~~~~~

The fragment bus, the acknowledgment dispatch, the credit return, the
register bus both ways, ``channel_id``, ``rst_n`` and the scan ports are on
the partition's north edge. Inside the partition each input goes straight
to a pin register near the pin, and each output comes straight from a
register, so the partition needs little more than an input buffer and a
short wire. The top's side is a bus segment from a station in the middle
of the die to the farthest partition, a repeated wire of up to about 2.5
mm (Banchory-RUDP design plan, Long buses). We give the top 5.5 ns on
every north port, each way, and the partition keeps
8.333 - 5.5 - 0.25 = 2.583 ns, as the design plan states (Port budgets).

For example, the fragment bus leaves the station ``u_fragment_station`` in
the middle of the strip and is captured by ``frag_data_q`` in each
partition. In the partition's own sign-off the path from the pin to
``frag_data_q`` must fit in 2.583 ns. In the flat design the whole path
from the station to ``u_channel3``, the partition farthest east, must fit
in the 8.083 ns left after the uncertainty, and its slack is the figure
that counts for the chip.

``channel_id`` is tied in the top. The partition still times it against
the north budget, but in the flat design its pins are driven by tie
cells, so no path crosses the boundary there. The flat session checks
that each ``channel_id`` pin is driven by a tie cell and reports the group
as tied rather than with a slack.

The core reset enters the partition through one flip-flop that is
asserted asynchronously and released on a clock edge, so ``rst_n`` is
timed as a synchronous input. Its release is a recovery check and its
hold a removal check, both against the north budget.

``test_mode`` is held by case analysis in both modes (0 in ``func``, 1 in
``shift``), so its budget line times nothing. ``scan_in`` and ``scan_out``
carry the north budget and are timed in ``func`` at the full clock rate,
which is stricter than the 40 ns shift clock.

``scan_en`` is the one north port that the north budget does not fit. It
switches between shift and capture, so it is timed in ``shift``, where its
buffer tree reaches the enable of every scan flop in both levels. After
the tester's 4.0 ns at the top's port, the north budget would leave the top
1.5 ns for its part of the tree, which takes a few nanoseconds to reach
four partitions across the die. The top therefore takes half of the shift
cycle, and the partition keeps the other half for its own part. The
budget, the slack at the scan flops and the insertion delay of the tree
are these.

.. begin generated scan enable

``scan_en`` is held at 0 in ``func`` and timed in ``shift`` alone, at the 40.000 ns shift clock. Its budget (constraints/rudp_channel.ports.sdc, lines 54 and 55) gives the top 20.000 ns and leaves the partition 19.750 ns after the 0.25 ns setup uncertainty, with at least 0.000 ns on the top's side. The table gives its worst slack at the enable pins of the scan flops, setup at the slow corner and hold at the fast corner, and its insertion delay from the port, the least at the fast corner and the most at the slow corner, first for the partition alone from its own pin and then flat from the top's port. The enable's tree has 350 buffers and inverters in the partition and 1666 in the whole design.

=================== ====== ======= ======== ======= ================ ================
Scan flops of       Flops  Buffers Setup ns Hold ns Insertion min ns Insertion max ns
=================== ====== ======= ======== ======= ================ ================
rudp_channel, alone 2,399  350     +15.592  +0.622  0.679            3.447
rudp_sender, flat   1,752  266     +28.820  +0.581  0.686            4.355
u_channel0, flat    2,399  350     +27.212  +1.382  1.438            5.935
u_channel1, flat    2,399  350     +28.546  +0.941  1.021            4.602
u_channel2, flat    2,399  350     +28.892  +0.863  0.926            4.255
u_channel3, flat    2,399  350     +28.662  +0.907  1.000            4.486
all, flat           11,348 1,666   +27.212  +0.581  0.686            5.935
=================== ====== ======= ======== ======= ================ ================

.. end generated scan enable

MAC ports
~~~~~~~~~

On the south edge the MAC takes 5.4 ns of each cycle at the top's pins.
The top keeps 0.6 ns beyond that for its port buffer and the short wire
from the partition's pin to the die's edge, so the partition's MAC outputs
are constrained at 6.0 ns and the partition keeps
8.333 - 6.0 - 0.25 = 2.083 ns from its output register to the pin. Added
to the top's 0.6 ns this is the 2.68 ns that the top has inside for its
MAC outputs.

``mac_ready`` is the one input without a pin register. It drives the
load select of the two-entry output buffer, so its path inside the
partition is logic, not a wire. The constraint holds that path to 1.5 ns
with an input delay of 8.333 - 1.5 = 6.833 ns, and because the setup
uncertainty comes out of the partition's side, the partition keeps
1.25 ns. The top then has 6.833 - 5.4 = 1.433 ns from its ``mac<k>_ready``
pin to the partition's pin.

The design plan (Port budgets) once gave this input delay as 6.58 ns,
which counted the setup uncertainty on the top's side. It now gives the
constraint file's 6.833 ns, which both sign-offs and the flat timing use.

Budgets by port group
---------------------

.. begin generated source

Tables generated by ``make docs-update`` (scripts/budgets.py) from run release-24: budgets from constraints/rudp_channel.ports.sdc, constraints/rudp_channel.func.sdc and constraints/rudp_channel.shift.sdc, partition slack from the timer sessions on the partition alone with build/signoff/rudp_channel_eco/parasitics/slow_1p08V_125C.spef (setup) and build/signoff/rudp_channel_eco/parasitics/fast_1p32V_m40C.spef (hold), flat slack from build/checks/eco/flat/func_slow.rpt and build/checks/eco/flat/func_fast.rpt, and the scan enable's from build/checks/eco/flat/rudp_channel_shift_slow.rpt, build/checks/eco/flat/rudp_channel_shift_fast.rpt, build/checks/eco/flat/shift_slow.rpt and build/checks/eco/flat/shift_fast.rpt.

.. end generated source

The table gives for each port group the modes that time its ports, the
time the top takes (the ``-max`` delay), the time the partition keeps after
the setup uncertainty in the shortest period of those modes, the least time
the top's side may take (the ``-min`` delay), and the lines of
``constraints/rudp_channel.ports.sdc`` that carry the ``-max`` and ``-min``
delay, with the ``-max`` line itself. A port that case analysis holds in
both modes is timed in none.

.. begin generated budgets

============= === ================================================================ =========== ============ ================== =============== ====== =============================================================================================================
Group         Way Ports                                                            Timed in    Top takes ns Partition keeps ns Top at least ns Lines  Constraint (-max)
============= === ================================================================ =========== ============ ================== =============== ====== =============================================================================================================
fragment bus  in  frag_valid, frag_data[63:0], frag_last                           func, shift 5.500        2.583              0.000           24, 25 ``set_input_delay {*}$clk_ref -max $north_budget [get_ports {frag_*}]``
credit return out credit_valid, credit_count[4:0]                                  func, shift 5.500        2.583              0.000           30, 31 ``set_output_delay {*}$clk_ref -max $north_budget [get_ports {credit_*}]``
ack dispatch  in  ackd_valid, ackd_session[7:0], ackd_cum[31:0], ackd_bitmap[15:0] func, shift 5.500        2.583              0.000           26, 27 ``set_input_delay {*}$clk_ref -max $north_budget [get_ports {ackd_*}]``
register bus  in  reg_valid, reg_write, reg_addr[5:0], reg_wdata[31:0]             func, shift 5.500        2.583              0.000           34, 35 ``set_input_delay {*}$clk_ref -max $north_budget [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]``
register bus  out reg_rvalid, reg_rdata[31:0]                                      func, shift 5.500        2.583              0.000           36, 37 ``set_output_delay {*}$clk_ref -max $north_budget [get_ports {reg_rvalid reg_rdata[*]}]``
channel_id    in  channel_id[1:0]                                                  func, shift 5.500        2.583              0.000           40, 41 ``set_input_delay {*}$clk_ref -max $north_budget [get_ports {channel_id[*] rst_n}]``
rst_n         in  rst_n                                                            func, shift 5.500        2.583              0.000           40, 41 ``set_input_delay {*}$clk_ref -max $north_budget [get_ports {channel_id[*] rst_n}]``
scan and test in  scan_en                                                          shift       20.000       19.750             0.000           54, 55 ``set_input_delay {*}$clk_ref -max $scan_en_budget [get_ports scan_en]``
scan and test in  test_mode                                                        none        5.500        -                  0.000           42, 43 ``set_input_delay {*}$clk_ref -max $north_budget [get_ports {test_mode scan_in[*]}]``
scan and test in  scan_in[3:0]                                                     func, shift 5.500        2.583              0.000           42, 43 ``set_input_delay {*}$clk_ref -max $north_budget [get_ports {test_mode scan_in[*]}]``
scan and test out scan_out[3:0]                                                    func, shift 5.500        2.583              0.000           44, 45 ``set_output_delay {*}$clk_ref -max $north_budget [get_ports {scan_out[*]}]``
MAC stream    out mac_valid, mac_data[31:0], mac_last                              func, shift 6.000        2.083              0.000           59, 60 ``set_output_delay {*}$clk_ref -max $mac_budget [get_ports {mac_valid mac_data[*] mac_last}]``
mac_ready     in  mac_ready                                                        func, shift 6.833        1.250              0.000           66, 67 ``set_input_delay {*}$clk_ref -max [expr {$clk_period - 1.5}] [get_ports mac_ready]``
============= === ================================================================ =========== ============ ================== =============== ====== =============================================================================================================

.. end generated budgets

Slack at the boundary
---------------------

The partition's slack comes from timer sessions on its routed netlist
alone, with its own port constraints and the parasitics of its sign-off
run, at the slow corner for setup and the fast corner for hold. These
sessions read the same netlist, constraints and SPEF as the sign-off run
but can differ from the sign-off report by a few picoseconds. The flat
slack comes from the flat sessions across both levels in ``func``, and is
the worst over all four partitions. A group that only tie cells or case
analysis drive is shown as tied or constant.

.. begin generated slack

============= === ================== ================= ============= ============ =============================================
Group         Way Partition setup ns Partition hold ns Flat setup ns Flat hold ns Held pins
============= === ================== ================= ============= ============ =============================================
fragment bus  in  +0.828             +0.049            +2.987        +0.301       -
credit return out +1.664             +0.170            +5.568        +0.264       -
ack dispatch  in  +1.228             +0.054            +3.414        +0.388       -
register bus  in  +1.439             +0.054            +3.856        +0.344       -
register bus  out +1.314             +0.236            +4.534        +0.254       -
channel_id    in  +1.437             +0.077            tied          tied         -
rst_n         in  +1.364             +0.197            +4.470        +0.348       -
scan and test in  +1.292             +0.077            +2.094        +0.229       2 pins by case 0 alone, 8 pins by case 0 flat
scan and test out +1.093             +0.436            +3.540        +0.542       -
MAC stream    out +1.511             +0.149            +1.181        +0.219       -
mac_ready     in  +0.145             +0.130            +1.097        +0.262       -
============= === ================== ================= ============= ============ =============================================

.. end generated slack

The worst flat paths at each group, setup at the slow corner and hold at
the fast corner, are these.

.. begin generated paths

============= === ===== ============================================================== ===============================================================
Group         Way Check Start point                                                    End point
============= === ===== ============================================================== ===============================================================
fragment bus  in  setup ``u_fragment_station.data_out[47]$_DFF_P_/Q``                  ``u_channel0/frag_data_q[47]$_DFFE_PP_/D``
fragment bus  in  hold  ``u_fragment_station.valid_out[1]$_DFF_PP0_/Q``                ``u_channel1/clockgate$_121/GATE``
credit return out setup ``u_channel2/u_window.credit_count[3]$_DFF_P_/Q``              ``u_credit_station2.data_out[3]$_DFF_P_/D``
credit return out hold  ``u_channel0/u_window.credit_count[1]$_DFF_P_/Q``              ``u_credit_station0.data_out[1]$_DFF_P_/D``
ack dispatch  in  setup ``u_ack_station.data_out[36]$_DFF_P_/Q``                       ``u_channel0/ack_cum_q[20]$_DFFE_PP_/D``
ack dispatch  in  hold  ``u_ack_station.data_out[1]$_DFF_P_/Q``                        ``u_channel1/ack_bitmap_q[1]$_DFFE_PP_/D``
register bus  in  setup ``u_register_station.data_out[7]$_DFF_P_/Q``                   ``u_channel0/reg_wdata_q[7]$_DFFE_PP_/D``
register bus  in  hold  ``u_register_station.data_out[26]$_DFF_P_/Q``                  ``u_channel1/reg_wdata_q[26]$_DFFE_PP_/D``
register bus  out setup ``u_channel0/u_regs.reg_rvalid$_DFF_PP0_/Q``                   ``u_answer_station0.u_data_gate.u_cell/GATE``
register bus  out hold  ``u_channel0/u_regs.reg_rdata[16]$_DFFE_PP_/Q``                ``u_answer_station0.data_out[16]$_DFF_P_/D``
channel_id    in  setup held by sg13g2_tiehi, sg13g2_tielo                             -
channel_id    in  hold  held by sg13g2_tiehi, sg13g2_tielo                             -
rst_n         in  setup ``channel_rst_n[0]$_DFF_PP0_/Q``                               ``u_channel0/reset_held_n$_DFF_PP0_/RESET_B``
rst_n         in  hold  ``channel_rst_n[1]$_DFF_PP0_/Q``                               ``u_channel1/reset_held_n$_DFF_PP0_/RESET_B``
scan and test in  setup ``scan_in[1]``                                                 ``u_channel0/frag_data_q[20]$_DFFE_PP_/SCD``
scan and test in  hold  ``scan_in[3]``                                                 ``u_channel0/reg_wdata_q[19]$_DFFE_PP_/SCD``
scan and test out setup ``u_channel0/u_builder.u_mac_buffer.mac_data[18]$_DFF_PP0_/Q`` ``u_channel1/frag_data_q[20]$_DFFE_PP_/SCD``
scan and test out hold  ``u_channel3/u_builder.ip_checksum[13]$_DFFE_PP_/Q``           ``u_ack_receiver.u_bad_format_counter.count[2]$_DFF_PP0_/SCD``
MAC stream    out setup ``u_channel1/u_builder.u_mac_buffer.mac_data[5]$_DFF_PP0_/Q``  ``mac1_data[5]``
MAC stream    out hold  ``u_channel1/u_builder.u_mac_buffer.mac_data[6]$_DFF_PP0_/Q``  ``mac1_data[6]``
mac_ready     in  setup ``mac2_ready``                                                 ``u_channel2/u_builder.u_mac_buffer.u_output_gate.u_cell/GATE``
mac_ready     in  hold  ``mac3_ready``                                                 ``u_channel3/u_builder.u_mac_buffer.skid_valid$_DFF_PP0_/D``
============= === ===== ============================================================== ===============================================================

.. end generated paths
