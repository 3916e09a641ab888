// Per-slot datagram fields, one gated register bank per slot
module rudp_datagram_table
  import rudp_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(MAX_DATAGRAMS)
) (
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic                    write_valid,
  input  logic [SLOT_BITS-1:0]    write_slot,
  input  logic [31:0]             write_event,
  input  logic [PAYLOAD_BITS-1:0] write_last_word,
  input  logic                    write_last_datagram,
  input  logic [INDEX_BITS-1:0]   write_index,
  input  logic [15:0]             write_sum,
  input  logic [SLOT_BITS-1:0]    read_slot,
  output logic [31:0]             read_event,
  output logic [PAYLOAD_BITS-1:0] read_last_word,
  output logic                    read_last_datagram,
  output logic [INDEX_BITS-1:0]   read_index,
  output logic [15:0]             read_sum
);

  localparam int ENTRY_BITS = 32 + PAYLOAD_BITS + 1 + INDEX_BITS + 16;

  logic [ENTRY_BITS-1:0]                   write_entry;
  logic [WINDOW_SLOTS-1:0][ENTRY_BITS-1:0] entries;

  assign write_entry = {write_event, write_last_word, write_last_datagram, write_index, write_sum};

  for (genvar slot = 0; slot < WINDOW_SLOTS; slot++) begin : g_slot
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] entry;

    rudp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_slot == SLOT_BITS'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= write_entry;
    end

    assign entries[slot] = entry;
  end

  assign {read_event, read_last_word, read_last_datagram, read_index, read_sum} = entries[read_slot];

endmodule
