// Acknowledgment receiver on the 32-bit stream from the farm.
// Each word adds its two halves to running IPv4 and UDP sums and has its fixed
// fields checked as it arrives, so after the last word only one add and the
// checksum compares remain. A good acknowledgment has its bitmap rotated to slot
// positions and goes out on the dispatch register three edges after its last
// word was taken.
module rudp_ack_receiver
  import rudp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [31:0] ack_data,
  input  logic        ack_last,

  input  logic [15:0] ack_port,

  output logic [3:0]  dispatch_valid,
  output logic [7:0]  dispatch_session,
  output logic [31:0] dispatch_cum,
  output logic [15:0] dispatch_bitmap,

  output logic [31:0] good_count,
  output logic [31:0] bad_format_count,
  output logic [31:0] bad_checksum_count
);

  // Pseudo-header protocol (0x0011) plus the UDP length of 20
  localparam logic [18:0] PSEUDO_HEADER_CONSTANT = 19'h00025;

  logic        ack_ready_q;
  logic        word_load;
  logic        word_taken;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_clk;

  logic [3:0]  word_index;
  logic        field_bad;
  logic [18:0] ip_high;
  logic [18:0] ip_low;
  logic [18:0] udp_high;
  logic [18:0] udp_low;
  logic        format_bad;
  logic        checksum_zero;
  logic        count_ok;
  logic        datagram_done;
  logic [1:0]  channel;
  logic [7:0]  session;
  logic [31:0] cum;
  logic [15:0] bitmap;
  logic        sum_clk;
  logic        channel_clk;
  logic        cum_clk;
  logic        bitmap_clk;

  logic        verdict_valid;
  logic        format_ok;
  logic        checksum_ok;
  logic        good;

  logic [SLOT_BITS-1:0]    rotation;
  logic [WINDOW_SLOTS-1:0] window_bits;
  logic [WINDOW_SLOTS-1:0] aligned;
  logic        dispatch_clk;

  // A binary sum of 16-bit words folds to 0xFFFF exactly when its low half and
  // its carries add up to 0xFFFF, which is a compare with no carry chain
  function automatic logic folds_to_ones(input logic [19:0] sum);
    return sum[15:4] == 12'hFFF && sum[3:0] == ~sum[19:16];
  endfunction

  // Pin registers, edge 0
  assign word_load = ack_valid && ack_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_ready_q <= 1'b0;
      word_taken <= 1'b0;
    end else begin
      ack_ready_q <= 1'b1;
      word_taken <= word_load;
    end
  end

  assign ack_ready = ack_ready_q;

  // Every use of the word is qualified by word_taken, so the word register
  // loads only with it and holds between acknowledgments
  rudp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= ack_data;
    word_last <= ack_last;
  end

  // Word checks
  always_comb begin
    case (word_index)
      4'd0: field_bad = word_data[31:24] != 8'h45 || word_data[15:0] != 16'd40;
      4'd1: field_bad = word_data[15] || word_data[13:0] != 14'd0;
      4'd2: field_bad = word_data[23:16] != 8'd17;
      4'd5: field_bad = word_data[15:0] != ack_port;
      4'd6: field_bad = word_data[31:16] != 16'd20;
      4'd7: field_bad = word_data[31:26] != 6'd0;
      default: field_bad = 1'b0;
    endcase
  end

  // Running sums and fields, edge 1. Each half has its own sum, so that every
  // add here is a single carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      datagram_done <= 1'b0;
    end else begin
      datagram_done <= word_taken && word_last;
      if (word_taken && word_last) begin
        word_index <= '0;
      end else if (word_taken && word_index != 4'd10) begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  rudp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (word_taken),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (word_index == 4'd0) begin
      ip_high <= 19'(word_data[31:16]);
      ip_low <= 19'(word_data[15:0]);
      format_bad <= field_bad;
    end else begin
      format_bad <= format_bad | field_bad;
    end
    if (word_index != 4'd0 && word_index <= 4'd4) begin
      ip_high <= ip_high + 19'(word_data[31:16]);
      ip_low <= ip_low + 19'(word_data[15:0]);
    end
    if (word_index == 4'd3) begin
      udp_high <= 19'(word_data[31:16]);
      udp_low <= PSEUDO_HEADER_CONSTANT + 19'(word_data[15:0]);
    end else begin
      udp_high <= udp_high + 19'(word_data[31:16]);
      udp_low <= udp_low + 19'(word_data[15:0]);
    end
    if (word_index == 4'd6) begin
      checksum_zero <= word_data[15:0] == 16'd0;
    end
    count_ok <= word_index == 4'd9;
  end

  rudp_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (word_taken && word_index == 4'd7),
    .test_enable (test_mode),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel <= word_data[25:24];
    session <= word_data[23:16];
  end

  rudp_clock_gate u_cum_gate (
    .clk         (clk),
    .enable      (word_taken && word_index == 4'd8),
    .test_enable (test_mode),
    .gated_clk   (cum_clk)
  );

  always_ff @(posedge cum_clk) begin
    cum <= word_data;
  end

  rudp_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (word_taken && word_index == 4'd9),
    .test_enable (test_mode),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    bitmap <= word_data[31:16];
  end

  // Checksum compares, edge 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= datagram_done;
    end
  end

  always_ff @(posedge clk) begin
    format_ok <= !format_bad && count_ok;
    checksum_ok <= folds_to_ones(20'(ip_high) + 20'(ip_low))
                && folds_to_ones(20'(udp_high) + 20'(udp_low))
                && !checksum_zero;
  end

  // Dispatch register, edge 3. The fields above change only at words 7 to 9 of
  // the next acknowledgment, well after this edge, so they need no copy.
  assign good = verdict_valid && format_ok && checksum_ok;
  assign rotation = cum[SLOT_BITS-1:0] + SLOT_BITS'(1);
  assign window_bits = bitmap[WINDOW_SLOTS-1:0];

  for (genvar slot = 0; slot < WINDOW_SLOTS; slot++) begin : g_align
    assign aligned[slot] = window_bits[SLOT_BITS'(slot) - rotation];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= good ? 4'b0001 << channel : 4'b0000;
    end
  end

  rudp_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (good),
    .test_enable (test_mode),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_session <= session;
    dispatch_cum <= cum;
    dispatch_bitmap <= 16'(aligned);
  end

  // Counters
  rudp_event_counter u_good_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .event_hit (good),
    .count     (good_count)
  );

  rudp_event_counter u_bad_format_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .event_hit (verdict_valid && !format_ok),
    .count     (bad_format_count)
  );

  rudp_event_counter u_bad_checksum_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .event_hit (verdict_valid && format_ok && !checksum_ok),
    .count     (bad_checksum_count)
  );

endmodule
