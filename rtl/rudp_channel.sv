// Channel partition: segmenter, retransmit buffer, window, scheduler,
// header builder and registers of one link.
// Every input is registered at its pin before use, except mac_ready, which
// goes only to the output buffer. The three valids also open the clock gates
// of their own pin registers. The reset passes one flip-flop at the pin,
// which clears at once and releases on the next edge.
module rudp_channel
  import rudp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  channel_id,
  input  logic        frag_valid,
  input  logic [63:0] frag_data,
  input  logic        frag_last,
  output logic        credit_valid,
  output logic [4:0]  credit_count,
  input  logic        ackd_valid,
  input  logic [7:0]  ackd_session,
  input  logic [31:0] ackd_cum,
  input  logic [15:0] ackd_bitmap,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [31:0] mac_data,
  output logic        mac_last
);

  localparam int INDEX_BITS = $clog2(MAX_DATAGRAMS);

  // The flow stitches the scan chains
  assign scan_out = '0;

  // Reset pin register
  logic pin_reset_n;
  logic reset_held_n;
  logic reset_n;

  assign pin_reset_n = rst_n || test_mode;

  always_ff @(posedge clk or negedge pin_reset_n) begin
    if (!pin_reset_n) begin
      reset_held_n <= 1'b0;
    end else begin
      reset_held_n <= 1'b1;
    end
  end

  assign reset_n = reset_held_n || test_mode;

  // Input pin registers
  logic                    frag_valid_q;
  logic [63:0]             frag_data_q;
  logic                    frag_last_q;
  logic                    ack_valid_q;
  logic [7:0]              ack_session_q;
  logic [31:0]             ack_cum_q;
  logic [WINDOW_SLOTS-1:0] ack_bitmap_q;
  logic                    reg_valid_q;
  logic                    reg_write_q;
  logic [5:0]              reg_addr_q;
  logic [31:0]             reg_wdata_q;
  logic [1:0]              channel_id_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frag_valid_q <= 1'b0;
      ack_valid_q <= 1'b0;
      reg_valid_q <= 1'b0;
    end else begin
      frag_valid_q <= frag_valid;
      ack_valid_q <= ackd_valid;
      reg_valid_q <= reg_valid;
    end
  end

  // Every reader of these words also checks its valid, so they load only
  // with it.
  always_ff @(posedge clk) begin
    if (frag_valid) begin
      frag_data_q <= frag_data;
      frag_last_q <= frag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ackd_valid) begin
      ack_session_q <= ackd_session;
      ack_cum_q <= ackd_cum;
      ack_bitmap_q <= ackd_bitmap[WINDOW_SLOTS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      reg_write_q <= reg_write;
      reg_addr_q <= reg_addr;
      reg_wdata_q <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    channel_id_q <= channel_id;
  end

  // Registers
  logic        enable;
  logic [7:0]  session;
  logic [47:0] dst_mac;
  logic [47:0] src_mac;
  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [7:0]  ttl;
  logic [7:0]  tos;
  logic [4:0]  timeout_buckets;
  logic [15:0] timeout_tick;
  logic        start_load;
  logic [31:0] start_seq;
  logic [31:0] next_seq;
  logic [31:0] base_seq;
  logic        pick_valid;
  logic        pick_resend;
  logic        ack_applied;
  logic        ack_dropped;
  logic        fragment_start;
  logic        segmenter_idle;
  logic        window_empty;

  rudp_channel_regs u_regs (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .reg_valid       (reg_valid_q),
    .reg_write       (reg_write_q),
    .reg_addr        (reg_addr_q),
    .reg_wdata       (reg_wdata_q),
    .reg_rvalid      (reg_rvalid),
    .reg_rdata       (reg_rdata),
    .next_seq        (next_seq),
    .base_seq        (base_seq),
    .count_sent      (pick_valid && !pick_resend),
    .count_resent    (pick_valid && pick_resend),
    .count_applied   (ack_applied),
    .count_dropped   (ack_dropped),
    .count_fragment  (fragment_start),
    .channel_idle    (segmenter_idle && window_empty),
    .enable          (enable),
    .session         (session),
    .dst_mac         (dst_mac),
    .src_mac         (src_mac),
    .src_ip          (src_ip),
    .dst_ip          (dst_ip),
    .src_port        (src_port),
    .dst_port        (dst_port),
    .ttl             (ttl),
    .tos             (tos),
    .timeout_buckets (timeout_buckets),
    .timeout_tick    (timeout_tick),
    .start_load      (start_load),
    .start_seq       (start_seq)
  );

  // Segmenter
  logic                    write_enable;
  logic [SLOT_BITS-1:0]    write_slot;
  logic [PAYLOAD_BITS-1:0] write_word;
  logic [63:0]             write_data;
  logic                    done_valid;
  logic [SLOT_BITS-1:0]    done_slot;
  logic [31:0]             done_event;
  logic [PAYLOAD_BITS-1:0] done_last_word;
  logic                    done_last_datagram;
  logic [INDEX_BITS-1:0]   done_index;
  logic [15:0]             done_sum;

  rudp_segmenter u_segmenter (
    .clk                (clk),
    .reset_n            (reset_n),
    .frag_valid         (frag_valid_q),
    .frag_data          (frag_data_q),
    .frag_last          (frag_last_q),
    .start_load         (start_load),
    .start_slot         (start_seq[SLOT_BITS-1:0]),
    .write_enable       (write_enable),
    .write_slot         (write_slot),
    .write_word         (write_word),
    .write_data         (write_data),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_event         (done_event),
    .done_last_word     (done_last_word),
    .done_last_datagram (done_last_datagram),
    .done_index         (done_index),
    .done_sum           (done_sum),
    .fragment_start     (fragment_start),
    .idle               (segmenter_idle)
  );

  // Datagram fields per slot
  logic [SLOT_BITS-1:0]    builder_slot;
  logic [31:0]             slot_event;
  logic [PAYLOAD_BITS-1:0] slot_last_word;
  logic                    slot_last_datagram;
  logic [INDEX_BITS-1:0]   slot_index;
  logic [15:0]             slot_sum;

  rudp_datagram_table u_table (
    .clk                 (clk),
    .test_mode           (test_mode),
    .write_valid         (done_valid),
    .write_slot          (done_slot),
    .write_event         (done_event),
    .write_last_word     (done_last_word),
    .write_last_datagram (done_last_datagram),
    .write_index         (done_index),
    .write_sum           (done_sum),
    .read_slot           (builder_slot),
    .read_event          (slot_event),
    .read_last_word      (slot_last_word),
    .read_last_datagram  (slot_last_datagram),
    .read_index          (slot_index),
    .read_sum            (slot_sum)
  );

  // Retransmit buffer
  logic                    read_enable;
  logic [PAYLOAD_BITS-1:0] read_word;
  logic [63:0]             read_data;

  rudp_retx_buffer u_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_slot    (builder_slot),
    .read_word    (read_word),
    .read_data    (read_data)
  );

  // Window
  logic [WINDOW_SLOTS-1:0] from_base;
  logic [WINDOW_SLOTS-1:0] resend_slots;
  logic [WINDOW_SLOTS-1:0] unsent_slots;
  logic [WINDOW_SLOTS-1:0] pick_slots;
  logic [SLOT_BITS-1:0]    pick_slot;
  logic [31:0]             reading_seq;
  logic                    builder_free;
  logic                    read_end;

  rudp_window u_window (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .ack_valid       (ack_valid_q),
    .ack_session     (ack_session_q),
    .ack_cum         (ack_cum_q),
    .ack_bitmap      (ack_bitmap_q),
    .session         (session),
    .timeout_buckets (timeout_buckets),
    .timeout_tick    (timeout_tick),
    .start_load      (start_load),
    .start_seq       (start_seq),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .pick_slots      (pick_slots),
    .reading_slot    (builder_slot),
    .read_end        (read_end),
    .from_base       (from_base),
    .resend_slots    (resend_slots),
    .unsent_slots    (unsent_slots),
    .reading_seq     (reading_seq),
    .base_seq        (base_seq),
    .next_seq        (next_seq),
    .empty           (window_empty),
    .ack_applied     (ack_applied),
    .ack_dropped     (ack_dropped),
    .credit_valid    (credit_valid),
    .credit_count    (credit_count)
  );

  // Scheduler
  rudp_scheduler u_scheduler (
    .enable       (enable),
    .builder_free (builder_free),
    .from_base    (from_base),
    .resend_slots (resend_slots),
    .unsent_slots (unsent_slots),
    .pick_valid   (pick_valid),
    .pick_resend  (pick_resend),
    .pick_slots   (pick_slots),
    .pick_slot    (pick_slot)
  );

  // Header builder and MAC output
  rudp_header_builder u_builder (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .free           (builder_free),
    .slot           (builder_slot),
    .read_end       (read_end),
    .seq            (reading_seq),
    .event_number   (slot_event),
    .last_word      (slot_last_word),
    .last_datagram  (slot_last_datagram),
    .datagram_index (slot_index),
    .payload_sum    (slot_sum),
    .dst_mac        (dst_mac),
    .src_mac        (src_mac),
    .src_ip         (src_ip),
    .dst_ip         (dst_ip),
    .src_port       (src_port),
    .dst_port       (dst_port),
    .ttl            (ttl),
    .tos            (tos),
    .session        (session),
    .channel_number (channel_id_q),
    .read_enable    (read_enable),
    .read_word      (read_word),
    .read_data      (read_data),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_data       (mac_data),
    .mac_last       (mac_last)
  );

endmodule
