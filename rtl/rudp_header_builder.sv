// Header builder: sends a picked datagram as 13 header words and then its
// payload, one 32-bit word per cycle into the output buffer.
// The checksums are summed in a short pipeline that is ready before word 6
// can leave. Payload words are read one 64-bit word ahead: the next read is
// issued when the high half of a word is handed over, and its low half is
// kept in its own register, so the capture register is free again in time.
module rudp_header_builder
  import rudp_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(MAX_DATAGRAMS)
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_mode,
  input  logic                    pick_valid,
  input  logic [SLOT_BITS-1:0]    pick_slot,
  output logic                    free,
  output logic [SLOT_BITS-1:0]    slot,
  output logic                    read_end,
  input  logic [31:0]             seq,
  input  logic [31:0]             event_number,
  input  logic [PAYLOAD_BITS-1:0] last_word,
  input  logic                    last_datagram,
  input  logic [INDEX_BITS-1:0]   datagram_index,
  input  logic [15:0]             payload_sum,
  input  logic [47:0]             dst_mac,
  input  logic [47:0]             src_mac,
  input  logic [31:0]             src_ip,
  input  logic [31:0]             dst_ip,
  input  logic [15:0]             src_port,
  input  logic [15:0]             dst_port,
  input  logic [7:0]              ttl,
  input  logic [7:0]              tos,
  input  logic [7:0]              session,
  input  logic [1:0]              channel_number,
  output logic                    read_enable,
  output logic [PAYLOAD_BITS-1:0] read_word,
  input  logic [63:0]             read_data,
  output logic                    mac_valid,
  input  logic                    mac_ready,
  output logic [31:0]             mac_data,
  output logic                    mac_last
);

  // End-around carry of a 20-bit sum into 16 bits. A carry out of the
  // first add leaves at most 14 in the low bits, so the second add only
  // needs the low four bits.
  function automatic logic [16:0] fold_upper(input logic [19:0] sum);
    return 17'(sum[15:0]) + 17'(sum[19:16]);
  endfunction

  function automatic logic [15:0] fold_carry(input logic [16:0] partial);
    return {partial[15:4], partial[3:0] + 4'(partial[16])};
  endfunction

  logic                    busy;
  logic [3:0]              header_word;
  logic                    in_payload;
  logic                    low_half;
  logic                    on_last_word;
  logic                    fetch_first;
  logic [PAYLOAD_BITS-1:0] payload_word;
  logic                    word_ready;
  logic                    handover;
  logic                    final_word;
  logic                    high_handover;
  logic                    fetch_next;

  assign handover = busy && word_ready;
  assign final_word = in_payload && low_half && on_last_word;
  assign read_end = handover && final_word;
  assign free = !busy || read_end;
  assign high_handover = handover && in_payload && !low_half;
  assign fetch_next = high_handover && !on_last_word;
  assign read_enable = fetch_first || fetch_next;

  // Datagram under way
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      fetch_first <= 1'b0;
    end else begin
      busy <= pick_valid || (busy && !read_end);
      fetch_first <= pick_valid;
    end
  end

  // Word position. The last-word flag is kept in a register because the
  // end of a datagram frees the builder, and the window loop waits on that.
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      slot <= pick_slot;
      header_word <= '0;
      in_payload <= 1'b0;
      low_half <= 1'b0;
      payload_word <= '0;
    end else if (handover) begin
      if (!in_payload) begin
        header_word <= header_word + 1'b1;
        in_payload <= header_word == 4'(HEADER_WORDS - 1);
        on_last_word <= last_word == '0;
      end else begin
        low_half <= !low_half;
        if (low_half) begin
          payload_word <= payload_word + 1'b1;
          on_last_word <= payload_word + 1'b1 == last_word;
        end
      end
    end
  end

  // Payload read
  logic        low_clk;
  logic [31:0] low_data;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_word <= '0;
    end else if (read_enable) begin
      read_word <= read_word + 1'b1;
    end
  end

  rudp_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (high_handover),
    .test_enable (test_mode),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= read_data[31:0];
  end

  // Lengths and flags
  logic [PAYLOAD_BITS:0] payload_words;
  logic [15:0]           udp_length;
  logic [15:0]           ip_length;
  logic [7:0]            flags;

  assign payload_words = (PAYLOAD_BITS + 1)'(last_word) + 1'b1;
  assign udp_length = 16'({payload_words, 3'b000}) + 16'd18;
  assign ip_length = udp_length + 16'd20;
  assign flags = {datagram_index == '0, last_datagram, channel_number, 4'(datagram_index)};

  // Checksums, four stages after the sequence number. They are ready six
  // cycles after the slot is loaded, a cycle before word 6 can leave.
  logic [31:0] seq_held;
  logic [17:0] address_sum;
  logic [17:0] ip_fields_sum;
  logic [17:0] udp_fields_sum;
  logic [17:0] udp_slot_sum;
  logic [18:0] udp_transport_sum;
  logic [18:0] ip_sum;
  logic [19:0] udp_sum;
  logic [16:0] ip_partial;
  logic [16:0] udp_partial;
  logic [15:0] ip_checksum;
  logic [15:0] udp_checksum;
  logic [15:0] udp_folded;

  assign udp_folded = fold_carry(udp_partial);

  // Stage loads. Each stage loads once a datagram, in the cycle that the
  // one before it has its result, starting with the first cycle of the new
  // slot (fetch_first). A pick comes at most once in 14 cycles, so the
  // stages of two datagrams never overlap. The slot's own fields are summed
  // in the first stage, apart from the sequence number, because the path
  // from the slot register through the table is the partition's longest.
  logic [3:0] checksum_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checksum_stage <= '0;
    end else begin
      checksum_stage <= {checksum_stage[2:0], fetch_first};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_first) begin
      seq_held <= seq;
      address_sum <= 18'(src_ip[31:16]) + 18'(src_ip[15:0]) + 18'(dst_ip[31:16]) + 18'(dst_ip[15:0]);
      udp_fields_sum <= 18'd17 + 18'(udp_length) + 18'(udp_length) + 18'(src_port) + 18'(dst_port);
      udp_slot_sum <= 18'(event_number[31:16]) + 18'(event_number[15:0]) + 18'({session, flags}) + 18'(payload_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (checksum_stage[0]) begin
      ip_fields_sum <= 18'({8'h45, tos}) + 18'(ip_length) + 18'(seq_held[15:0]) + 18'h04000 + 18'({ttl, 8'd17});
      udp_transport_sum <= 19'(seq_held[31:16]) + 19'(seq_held[15:0]) + 19'(udp_slot_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (checksum_stage[1]) begin
      ip_sum <= 19'(address_sum) + 19'(ip_fields_sum);
      udp_sum <= 20'(address_sum) + 20'(udp_fields_sum) + 20'(udp_transport_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (checksum_stage[2]) begin
      ip_partial <= fold_upper(20'(ip_sum));
      udp_partial <= fold_upper(udp_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (checksum_stage[3]) begin
      ip_checksum <= ~fold_carry(ip_partial);
      udp_checksum <= udp_folded == 16'hFFFF ? 16'hFFFF : ~udp_folded;
    end
  end

  // Word select
  logic [31:0] word_data;

  always_comb begin
    if (in_payload) begin
      word_data = low_half ? low_data : read_data[63:32];
    end else begin
      case (header_word)
        4'd0: word_data = dst_mac[47:16];
        4'd1: word_data = {dst_mac[15:0], src_mac[47:32]};
        4'd2: word_data = src_mac[31:0];
        4'd3: word_data = {16'h0800, 8'h45, tos};
        4'd4: word_data = {ip_length, seq_held[15:0]};
        4'd5: word_data = {8'h40, 8'h00, ttl, 8'd17};
        4'd6: word_data = {ip_checksum, src_ip[31:16]};
        4'd7: word_data = {src_ip[15:0], dst_ip[31:16]};
        4'd8: word_data = {dst_ip[15:0], src_port};
        4'd9: word_data = {dst_port, udp_length};
        4'd10: word_data = {udp_checksum, seq_held[31:16]};
        4'd11: word_data = {seq_held[15:0], event_number[31:16]};
        default: word_data = {event_number[15:0], session, flags};
      endcase
    end
  end

  rudp_mac_buffer u_mac_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .word_valid (busy),
    .word_data  (word_data),
    .word_last  (final_word),
    .word_ready (word_ready),
    .mac_valid  (mac_valid),
    .mac_ready  (mac_ready),
    .mac_data   (mac_data),
    .mac_last   (mac_last)
  );

endmodule
