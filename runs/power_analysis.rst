Power analysis of release 1.2 (run release-5)
=============================================

Before changing anything for release 1.3 we split release-5's workload
power (sign-off's power check at the typical corner, commit 7761e10) by
class, unit and register group. The tables below are the output of
``scripts/power_report.py`` on release-5's sign-off folders and final
netlists (``make power-report`` does the same on the current build).
A register is gated when a clock gate lies between it and ``clk`` in the
netlist. "Toggles/c" is the mean toggle count of a group's Q pins per
clock cycle over the workload, and "Clocks/c" the same for their clock
pins (1.000 for a free-running clock). A group "holds on most cycles"
when its bits toggle under 0.1 times a cycle.

The partition
-------------

    Level power 9.00 mW (sign-off), instances sum to 9.00 mW; clock power 2.31 mW, mean clock insertion 1.353 ns at the slow corner

    =========================== ======= =========
    Class                       Cells   Power mW
    =========================== ======= =========
    registers                      2391     4.038
    clock buffers                   472     2.123
    clock gates                      79     0.185
    SRAMs                             4     1.246
    other cells                    8139     1.406
    fill, tie and antenna cells   45678     0.000
    =========================== ======= =========

    ============================== ====== ======== ====== ========
    Unit (registers)               Flops  Power mW Gated  Gated mW
    ============================== ====== ======== ====== ========
    u_builder                         335    1.428    107    0.389
    (partition's own registers)       166    1.140      0    0.000
    u_window                          275    0.679    136    0.000
    u_buffer                          130    0.190    128    0.177
    u_segmenter                        80    0.188     75    0.166
    u_regs                            463    0.177    429    0.002
    u_table                           928    0.165    928    0.165
    spare cells                        14    0.070      0    0.000
    ============================== ====== ======== ====== ========

    Ungated flops 588, 3.138 mW; of these, holding on most cycles (under 0.1 toggles a bit a cycle): 504 flops, 2.401 mW

    ============================================ ===== ======== ===== ========= =========
    Register group                               Bits  Power mW Gated Toggles/c Clocks/c
    ============================================ ===== ======== ===== ========= =========
    frag_data_q                                     64    0.621     0     0.499     1.000
    u_regs.reg_rdata                                32    0.165     0     0.000     1.000
    reg_wdata_q                                     32    0.165     0     0.000     1.000
    u_builder.u_mac_buffer.skid_data                32    0.162    32     0.266     0.725
    ack_cum_q                                       32    0.158     0     0.001     1.000
    u_builder.seq_held                              32    0.158     0     0.000     1.000
    u_builder.u_mac_buffer.mac_data                 32    0.145    32     0.266     0.550
    u_buffer.g_bank[1].capture                      64    0.101    64     0.060     0.121
    u_builder.address_sum                           18    0.093     0     0.000     1.000
    u_builder.udp_fields_sum                        18    0.086     0     0.000     1.000
    u_window.tick_count                             16    0.086     0     0.125     1.000
    u_builder.ip_sum                                19    0.085     0     0.001     1.000
    ack_bitmap_q                                    16    0.084     0     0.000     1.000
    u_builder.udp_sum                               20    0.083     0     0.002     1.000
    u_builder.ip_fields_sum                         18    0.082     0     0.001     1.000
    u_window.queued                                 16    0.082     0     0.000     1.000
    u_window.acked                                  16    0.082     0     0.000     1.000
    u_window.armed                                  16    0.081     0     0.001     1.000
    u_segmenter.event_number                        32    0.081    32     0.000     0.001
    u_window.reading_slots                          16    0.078     0     0.001     1.000
    u_builder.udp_transport_sum                     19    0.078     0     0.002     1.000
    u_window.sent                                   16    0.078     0     0.001     1.000
    u_buffer.g_bank[0].capture                      64    0.076    64     0.064     0.127
    u_builder.ip_partial                            17    0.075     0     0.001     1.000
    u_builder.low_data                              32    0.072    32     0.124     0.248
    u_segmenter.sum                                 19    0.071    19     0.111     0.237
    u_window.occupied                               16    0.070     0     0.001     1.000
    u_builder.ip_checksum                           16    0.070     0     0.001     1.000
    u_builder.udp_partial                           17    0.070     0     0.002     1.000
    u_window.from_base                              16    0.069     0     0.000     1.000
    u_builder.udp_checksum                          16    0.063     0     0.003     1.000
    ack_session_q                                    8    0.040     0     0.003     1.000
    reg_addr_q                                       6    0.031     0     0.000     1.000
    u_builder.payload_word                           6    0.029     0     0.081     1.000
    u_builder.read_word                              6    0.028     0     0.082     1.000
    u_window.credit_count                            5    0.026     0     0.002     1.000
    u_window.wheel_pointer                           5    0.020     0     0.000     1.000
    u_table.g_slot[11].entry                        58    0.014    58     0.000     0.000
    u_segmenter.datagram_index                       3    0.012     0     0.003     1.000
    u_table.g_slot[14].entry                        58    0.012    58     0.000     0.000
    ============================================ ===== ======== ===== ========= =========

    ============================ ====== ======== ======== ========
    SRAM                         Port   Enabled  Written  Read
    ============================ ====== ======== ======== ========
    u_buffer.g_bank[0].u_bank.u_ A         0.116    0.116    0.000
    u_buffer.g_bank[0].u_bank.u_ B         0.127    0.000    0.127
    u_buffer.g_bank[0].u_bank.u_ A         0.116    0.116    0.000
    u_buffer.g_bank[0].u_bank.u_ B         0.127    0.000    0.127
    u_buffer.g_bank[1].u_bank.u_ A         0.121    0.121    0.000
    u_buffer.g_bank[1].u_bank.u_ B         0.121    0.000    0.121
    u_buffer.g_bank[1].u_bank.u_ A         0.121    0.121    0.000
    u_buffer.g_bank[1].u_bank.u_ B         0.121    0.000    0.121
    ============================ ====== ======== ======== ========

    Clock tree: 472 buffers, 79 clock gates, 1803 of 2391 registers behind a gate

The partition draws 9.00 mW, of which 4.04 mW is in its 2,391 flops and
2.12 mW in the 472 clock buffers. 588 flops have no gate and take
3.14 mW; 504 of them, 2.40 mW, hold their value on most cycles. They are
the header builder's sums and held fields (``seq_held``,
``address_sum``, ``ip_sum``, ``udp_sum`` and the partial sums, which
change once a datagram), the window's slot vectors (``queued``,
``acked``, ``armed``, ``sent``, ``reading_slots``, ``occupied``,
``from_base``, ``tick_count``) and the pin registers of the register bus
and the acknowledgment dispatch (``reg_wdata_q``, ``ack_cum_q``,
``ack_bitmap_q``, ``ack_session_q``, ``reg_addr_q``) and of the answer
(``u_regs.reg_rdata``). The fragment bus capture (``frag_data_q``,
64 flops, 0.62 mW) toggles half the time, because it loads every word on
the shared bus while only one channel in four takes it.

The SRAM ports are enabled about 12% of the cycles each, and the write
port exactly when written, so the four SRAMs' 1.25 mW is spent on
accesses.

The top
-------

    Level power 70.25 mW (sign-off), instances sum to 34.26 mW; clock power 2.93 mW, mean clock insertion 2.376 ns at the slow corner

    =========================== ======= =========
    Class                       Cells   Power mW
    =========================== ======= =========
    registers                      1760     7.703
    clock buffers                   366     2.828
    clock gates                      29     0.071
    SRAMs                             2    19.076
    partitions                        4     0.000
    other cells                    8076     4.586
    fill, tie and antenna cells  193538     0.000
    =========================== ======= =========

    ============================== ====== ======== ====== ========
    Unit (registers)               Flops  Power mW Gated  Gated mW
    ============================== ====== ======== ====== ========
    u_intake                          700    3.827    635    3.425
    u_distributor                     134    0.858    109    0.747
    u_fragment_station                 69    0.748      0    0.000
    u_ack_receiver                    336    0.736    289    0.353
    u_ack_station                      60    0.299      0    0.000
    u_register_station                 43    0.223      0    0.000
    u_answer_station1                  33    0.187      0    0.000
    u_answer_station0                  33    0.172      0    0.000
    u_answer_station3                  33    0.170      0    0.000
    u_answer_station2                  33    0.170      0    0.000
    u_ring_node                       228    0.102     74    0.000
    spare cells                         8    0.040      0    0.000
    u_credit_station1                   6    0.033      0    0.000
    (partition's own registers)         6    0.033      0    0.000
    u_credit_station0                   6    0.032      0    0.000
    u_credit_station3                   6    0.031      0    0.000
    u_credit_station2                   6    0.031      0    0.000
    u_core_reset_sync                   2    0.010      0    0.000
    u_ring_reset_sync                   2    0.002      0    0.000
    u_top_registers                    16    0.000     16    0.000
    ============================== ====== ======== ====== ========

    Ungated flops 637, 3.178 mW; of these, holding on most cycles (under 0.1 toggles a bit a cycle): 505 flops, 1.897 mW

    ============================================ ===== ======== ===== ========= =========
    Register group                               Bits  Power mW Gated Toggles/c Clocks/c
    ============================================ ===== ======== ===== ========= =========
    u_intake.capture_data                           64    0.750    64     0.499     0.997
    u_fragment_station.data_out                     65    0.730     0     0.491     1.000
    u_intake.word_data                              64    0.687    64     0.500     1.000
    u_distributor.frag_data                         64    0.671    64     0.499     0.997
    u_intake.write_data_q                           64    0.545    64     0.500     1.000
    u_ack_receiver.word_data                        32    0.298     0     0.463     1.000
    u_ack_station.data_out                          56    0.278     0     0.001     1.000
    u_intake.g_queue[4].entry_data                  64    0.270    64     0.100     0.199
    u_intake.g_queue[3].entry_data                  64    0.270    64     0.099     0.199
    u_intake.g_queue[0].entry_data                  64    0.269    64     0.099     0.199
    u_intake.g_queue[2].entry_data                  64    0.268    64     0.100     0.199
    u_intake.g_queue[1].entry_data                  64    0.268    64     0.100     0.199
    u_register_station.data_out                     39    0.201     0     0.000     1.000
    u_answer_station1.data_out                      32    0.180     0     0.000     1.000
    u_answer_station0.data_out                      32    0.167     0     0.000     1.000
    u_answer_station3.data_out                      32    0.165     0     0.000     1.000
    u_answer_station2.data_out                      32    0.165     0     0.000     1.000
    u_distributor.credits                           20    0.087     0     0.002     1.000
    u_ack_receiver.cum                              32    0.075    32     0.001     0.016
    u_intake.read_address_q                          9    0.065     0     0.221     1.000
    u_intake.write_address_q                         9    0.061     0     0.222     1.000
    u_distributor.remaining                         10    0.061    10     0.199     0.997
    u_intake.remaining                              10    0.061     0     0.199     1.000
    u_ack_receiver.udp_low                          19    0.054    19     0.039     0.164
    u_intake.complete_count                         10    0.053     0     0.001     1.000
    u_ack_receiver.udp_high                         19    0.052    19     0.032     0.164
    u_ack_receiver.ip_high                          19    0.049    19     0.014     0.164
    u_ack_receiver.ip_low                           19    0.049    19     0.017     0.164
    u_intake.stored                                 10    0.046     0     0.001     1.000
    u_ack_receiver.bitmap                           16    0.036    16     0.000     0.016
    u_intake.queue_write                             3    0.029     0     0.531     1.000
    u_intake.queue_read                              3    0.027     0     0.531     1.000
    u_credit_station0.data_out                       5    0.026     0     0.002     1.000
    u_credit_station1.data_out                       5    0.026     0     0.002     1.000
    u_credit_station3.data_out                       5    0.026     0     0.002     1.000
    u_credit_station2.data_out                       5    0.026     0     0.002     1.000
    u_register_station.valid_out                     4    0.023     0     0.000     1.000
    u_ack_receiver.word_index                        4    0.023     0     0.074     1.000
    channel_rst_n                                    4    0.022     0     0.000     1.000
    u_ack_receiver.dispatch_valid                    4    0.021     0     0.008     1.000
    ============================================ ===== ======== ===== ========= =========

    ============================ ====== ======== ======== ========
    SRAM                         Port   Enabled  Written  Read
    ============================ ====== ======== ======== ========
    u_intake.u_bank.u_sram_high  A         1.000    1.000    0.000
    u_intake.u_bank.u_sram_high  B         0.997    0.000    0.997
    u_intake.u_bank.u_sram_low   A         1.000    1.000    0.000
    u_intake.u_bank.u_sram_low   B         0.997    0.000    0.997
    ============================ ====== ======== ======== ========

    Clock tree: 366 buffers, 24 clock gates, 1123 of 1613 registers behind a gate

The top's own cells draw 34.26 mW and its four partitions 36.0 mW
(9.00 mW each, from the partition's own run). Of its own, the FIFO's two
SRAMs take 19.08 mW: both ports are enabled on 99.7 to 100% of the
cycles, since at full intake a word is written and read every cycle, so
that is the workload's floor. The intake's gated registers carry a new
word every cycle and gain nothing from their gates. The 637 ungated
flops take 3.18 mW, and 505 of them (1.90 mW) hold on most cycles: the
data outputs of the acknowledgment station (56), the register station
(39) and the four answer stations (32 each), the distributor's credits
and the intake's counters. The fragment station's 65 flops toggle half
the time at full intake, and the ack receiver's word capture (32)
nearly so.

The clock-buffer count here (366 at the top) is every buffer and
inverter between ``clk`` and a register or gate, found by tracing the
netlist; it includes the clock-balance buffers in front of the
partitions' clock pins.

Insertion delay and clock power
-------------------------------

============ ========================= ================ ==============
Level        Mean ``clk`` insertion,   Clock power      Clock buffers
             slow, typical, fast       (sign-off)
============ ========================= ================ ==============
rudp_channel 1.353, 0.840, 0.545 ns    2.31 mW          472
rudp_sender  2.376, 1.467, 0.950 ns    2.93 mW          366
============ ========================= ================ ==============

What follows
------------

The partition reaches its goal of 6.9 mW only by gating its holding
groups: about 2.4 mW of register power sits in them, and a gated flop
costs well under 1 uW against about 5.2 uW. The top with partitions
(60.0 mW) follows mostly from the partitions, since four times a
saving of 2 mW is 8 mW, and the top's own holding groups give up to
another 1.9 mW.
