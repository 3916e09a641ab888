// Sizes shared by the top and the channel partition
package rudp_pkg;

  // Retransmit window: 8 or 16 slots only, so a slot stays continuous across the 2^32 wrap
  localparam int WINDOW_SLOTS = 16;
  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS);

  // 8 KB buffer split into slots of 64-bit words
  localparam int BUFFER_WORDS = 1024;
  localparam int PAYLOAD_WORDS = BUFFER_WORDS / WINDOW_SLOTS;
  localparam int PAYLOAD_BITS = $clog2(PAYLOAD_WORDS);

  // Words of each SRAM macro of the retransmit buffer: 512 in two banks of
  // a pair each, or 1024 in one bank of one pair in the 1K derivative,
  // whose design descriptions define RUDP_RETX_1K. Every other SRAM
  // wrapper passes its own depth.
`ifdef RUDP_RETX_1K
  localparam int RETX_SRAM_WORDS = 1024;
`else
  localparam int RETX_SRAM_WORDS = 512;
`endif

  // Fragment limits
  localparam int MAX_FRAGMENT_WORDS = 512;
  localparam int MAX_DATAGRAMS = MAX_FRAGMENT_WORDS / PAYLOAD_WORDS;

  // Datagram layout on the MAC stream
  localparam int HEADER_WORDS = 13;

  // Metal revision, read in CONFIG[15:8]; every metal-only change raises it.
  // Release 1.3 keeps 1, the behaviour of release 1.2.1, whose change is now
  // in the RTL; numbers are given out once across both bases
  localparam logic [7:0] REVISION = 8'd1;

endpackage
