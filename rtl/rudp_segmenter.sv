// Segmenter: cuts each fragment on the bus into datagrams of up to
// PAYLOAD_WORDS words and writes them to consecutive slots, one 64-bit word
// a cycle. The payload checksum is summed as the words pass, with the carries
// kept in three spare bits and folded in on the next word, so each cycle has
// one short add. A datagram is handed to the window and the slot table in
// the cycle after its last word, when the final sum has been folded.
module rudp_segmenter
  import rudp_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(MAX_DATAGRAMS)
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    frag_valid,
  input  logic [63:0]             frag_data,
  input  logic                    frag_last,
  input  logic                    start_load,
  input  logic [SLOT_BITS-1:0]    start_slot,
  output logic                    write_enable,
  output logic [SLOT_BITS-1:0]    write_slot,
  output logic [PAYLOAD_BITS-1:0] write_word,
  output logic [63:0]             write_data,
  output logic                    done_valid,
  output logic [SLOT_BITS-1:0]    done_slot,
  output logic [31:0]             done_event,
  output logic [PAYLOAD_BITS-1:0] done_last_word,
  output logic                    done_last_datagram,
  output logic [INDEX_BITS-1:0]   done_index,
  output logic [15:0]             done_sum,
  output logic                    fragment_start,
  output logic                    idle
);

  logic                    in_fragment;
  logic                    payload_word;
  logic                    datagram_end;
  logic [PAYLOAD_BITS-1:0] word_count;
  logic [INDEX_BITS-1:0]   datagram_index;
  logic [31:0]             event_number;
  logic [18:0]             sum;
  logic [18:0]             sum_carried;
  logic [16:0]             sum_partial;

  assign fragment_start = frag_valid && !in_fragment;
  assign payload_word = frag_valid && in_fragment;
  assign datagram_end = payload_word && (frag_last || word_count == PAYLOAD_BITS'(PAYLOAD_WORDS - 1));

  // Framing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_fragment <= 1'b0;
    end else if (fragment_start) begin
      in_fragment <= 1'b1;
    end else if (payload_word && frag_last) begin
      in_fragment <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fragment_start) begin
      event_number <= frag_data[31:0];
      datagram_index <= '0;
      word_count <= '0;
    end else if (datagram_end) begin
      datagram_index <= datagram_index + 1'b1;
      word_count <= '0;
    end else if (payload_word) begin
      word_count <= word_count + 1'b1;
    end
  end

  // Slot of the datagram being written
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_slot <= '0;
    end else if (start_load) begin
      write_slot <= start_slot;
    end else if (datagram_end) begin
      write_slot <= write_slot + 1'b1;
    end
  end

  assign write_enable = payload_word;
  assign write_word = word_count;
  assign write_data = frag_data;

  // Payload sum
  assign sum_carried = word_count == '0 ? 19'd0 : 19'(sum[15:0]) + 19'(sum[18:16]);

  always_ff @(posedge clk) begin
    if (payload_word) begin
      sum <= sum_carried + 19'(frag_data[63:48]) + 19'(frag_data[47:32]) + 19'(frag_data[31:16]) + 19'(frag_data[15:0]);
    end
  end

  // Completed datagram
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= datagram_end;
    end
  end

  always_ff @(posedge clk) begin
    if (datagram_end) begin
      done_slot <= write_slot;
      done_last_word <= word_count;
      done_last_datagram <= frag_last;
      done_index <= datagram_index;
    end
  end

  // A carry out of the first add leaves at most 6 in the low bits
  assign sum_partial = 17'(sum[15:0]) + 17'(sum[18:16]);
  assign done_sum = {sum_partial[15:3], sum_partial[2:0] + 3'(sum_partial[16])};
  assign done_event = event_number;
  assign idle = !in_fragment && !done_valid;

endmodule
