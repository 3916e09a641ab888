# Long buses of the plan, each as its segments: launching registers (from),
# partition pins (through) and capturing pins (to). Capture is named by the
# D pin, so that reset and scan paths into the stations are left out. The
# core reset reaches the partition registers and each partition's pin
# register on their asynchronous pins.
set buses {
  "fragment bus" {
    {from {u_distributor.frag_valid* u_distributor.frag_data* u_distributor.frag_last*} to u_fragment_station.*/D}
    {from u_fragment_station.* through u_channel*/frag_* to u_channel*/*/D}
  }
  "ack dispatch" {
    {from u_ack_receiver.dispatch_* to u_ack_station.*/D}
    {from u_ack_station.* through u_channel*/ackd_* to u_channel*/*/D}
  }
  "credit returns" {
    {through {u_channel*/credit_valid u_channel*/credit_count*} to u_credit_station*/D}
    {from u_credit_station* to u_distributor.*/D}
  }
  "register bus out" {
    {from u_ring_node.* to u_register_station.*/D}
    {from u_register_station.* through {u_channel*/reg_valid u_channel*/reg_write u_channel*/reg_addr* u_channel*/reg_wdata*} to u_channel*/*/D}
  }
  "register bus back" {
    {through {u_channel*/reg_rvalid u_channel*/reg_rdata*} to u_answer_station*/D}
    {from u_answer_station* to u_ring_node.*/D}
  }
  "core reset" {
    {from u_core_reset_sync.* to channel_rst_n*/RESET_B}
    {from channel_rst_n* through u_channel*/rst_n to u_channel*/*/RESET_B}
  }
}
