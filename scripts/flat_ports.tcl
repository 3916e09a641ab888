# Port groups of the channel partition, each way, by port name
set port_block rudp_channel
set port_groups {
  "fragment bus"      in  {frag_valid frag_data* frag_last}
  "credit return"     out {credit_valid credit_count*}
  "ack dispatch"      in  {ackd_valid ackd_session* ackd_cum* ackd_bitmap*}
  "register bus"      in  {reg_valid reg_write reg_addr* reg_wdata*}
  "register bus"      out {reg_rvalid reg_rdata*}
  "channel_id"        in  {channel_id*}
  "rst_n"             in  {rst_n}
  "scan and test"     in  {scan_en test_mode scan_in*}
  "scan and test"     out {scan_out*}
  "MAC stream"        out {mac_valid mac_data* mac_last}
  "mac_ready"         in  {mac_ready}
}
