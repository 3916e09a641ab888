// Banchory-RUDP sender: intake FIFO, distributor, acknowledgment receiver,
// ring node and the long buses to the four channel partitions.
module rudp_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [31:0] ack_data,
  input  logic        ack_last,

  output logic        mac0_valid,
  input  logic        mac0_ready,
  output logic [31:0] mac0_data,
  output logic        mac0_last,
  output logic        mac1_valid,
  input  logic        mac1_ready,
  output logic [31:0] mac1_data,
  output logic        mac1_last,
  output logic        mac2_valid,
  input  logic        mac2_ready,
  output logic [31:0] mac2_data,
  output logic        mac2_last,
  output logic        mac3_valid,
  input  logic        mac3_ready,
  output logic [31:0] mac3_data,
  output logic        mac3_last,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  logic            core_sync_rst_n;
  logic [3:0]      channel_rst_n;
  logic            core_stage_n;
  logic            core_running;
  logic            core_rst_n;
  logic            ring_sync_rst_n;

  logic [63:0]     head_data;
  logic [3:0]      head_datagrams;
  logic            head_ready;
  logic            head_pop;
  logic            fragment_start;
  logic [31:0]     fragment_count;
  logic [31:0]     padded_count;
  logic [31:0]     cut_count;
  logic [31:0]     dropped_count;

  logic [3:0]      source_frag_valid;
  logic [63:0]     source_frag_data;
  logic            source_frag_last;
  logic [3:0]      frag_valid;
  logic [63:0]     frag_data;
  logic            frag_last;

  logic [3:0]      channel_credit_valid;
  logic [3:0][4:0] channel_credit_count;
  logic [3:0]      credit_valid;
  logic [3:0][4:0] credit_count;

  logic [15:0]     ack_port;
  logic [3:0]      dispatch_valid;
  logic [7:0]      dispatch_session;
  logic [31:0]     dispatch_cum;
  logic [15:0]     dispatch_bitmap;
  logic [3:0]      ackd_valid;
  logic [7:0]      ackd_session;
  logic [31:0]     ackd_cum;
  logic [15:0]     ackd_bitmap;
  logic [31:0]     good_count;
  logic [31:0]     bad_format_count;
  logic [31:0]     bad_checksum_count;

  logic [3:0]      source_reg_valid;
  logic            source_reg_write;
  logic [5:0]      source_reg_addr;
  logic [31:0]     source_reg_wdata;
  logic            top_valid;
  logic [31:0]     top_read_data;
  logic [7:0]      revision;
  logic [3:0]      reg_valid;
  logic            reg_write;
  logic [5:0]      reg_addr;
  logic [31:0]     reg_wdata;
  logic [3:0]      channel_reg_rvalid;
  logic [3:0][31:0] channel_reg_rdata;
  logic [3:0]      answer_valid;
  logic [3:0][31:0] answer_data;

  logic [3:0]      scan_chain0;
  logic [3:0]      scan_chain1;
  logic [3:0]      scan_chain2;

  // Core reset. The top takes two register stages after the synchronizer, like
  // each partition (one here, one at its pin), so all leave reset on one edge.
  rudp_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  always_ff @(posedge clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      channel_rst_n <= '0;
      core_stage_n <= 1'b0;
      core_running <= 1'b0;
    end else begin
      channel_rst_n <= '1;
      core_stage_n <= 1'b1;
      core_running <= core_stage_n;
    end
  end

  assign core_rst_n = core_running | test_mode;

  // Ring reset
  rudp_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Intake and distribution
  rudp_intake_fifo u_intake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .head_data      (head_data),
    .head_datagrams (head_datagrams),
    .head_ready     (head_ready),
    .head_pop       (head_pop),
    .fragment_start (fragment_start),
    .padded_count   (padded_count),
    .cut_count      (cut_count),
    .dropped_count  (dropped_count)
  );

  rudp_distributor u_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .head_data      (head_data),
    .head_datagrams (head_datagrams),
    .head_ready     (head_ready),
    .head_pop       (head_pop),
    .fragment_start (fragment_start),
    .credit_valid   (credit_valid),
    .credit_count   (credit_count),
    .frag_valid     (source_frag_valid),
    .frag_data      (source_frag_data),
    .frag_last      (source_frag_last),
    .fragment_count (fragment_count)
  );

  rudp_bus_station #(
    .VALID_WIDTH (4),
    .DATA_WIDTH  (65)
  ) u_fragment_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (source_frag_valid),
    .data_in   ({source_frag_last, source_frag_data}),
    .valid_out (frag_valid),
    .data_out  ({frag_last, frag_data})
  );

  // Credit returns
  rudp_bus_station #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (5)
  ) u_credit_station0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (channel_credit_valid[0]),
    .data_in   (channel_credit_count[0]),
    .valid_out (credit_valid[0]),
    .data_out  (credit_count[0])
  );

  rudp_bus_station #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (5)
  ) u_credit_station1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (channel_credit_valid[1]),
    .data_in   (channel_credit_count[1]),
    .valid_out (credit_valid[1]),
    .data_out  (credit_count[1])
  );

  rudp_bus_station #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (5)
  ) u_credit_station2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (channel_credit_valid[2]),
    .data_in   (channel_credit_count[2]),
    .valid_out (credit_valid[2]),
    .data_out  (credit_count[2])
  );

  rudp_bus_station #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (5)
  ) u_credit_station3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (channel_credit_valid[3]),
    .data_in   (channel_credit_count[3]),
    .valid_out (credit_valid[3]),
    .data_out  (credit_count[3])
  );

  // Acknowledgments
  rudp_ack_receiver u_ack_receiver (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_data           (ack_data),
    .ack_last           (ack_last),
    .ack_port           (ack_port),
    .dispatch_valid     (dispatch_valid),
    .dispatch_session   (dispatch_session),
    .dispatch_cum       (dispatch_cum),
    .dispatch_bitmap    (dispatch_bitmap),
    .good_count         (good_count),
    .bad_format_count   (bad_format_count),
    .bad_checksum_count (bad_checksum_count)
  );

  rudp_bus_station #(
    .VALID_WIDTH (4),
    .DATA_WIDTH  (56)
  ) u_ack_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (dispatch_valid),
    .data_in   ({dispatch_session, dispatch_cum, dispatch_bitmap}),
    .valid_out (ackd_valid),
    .data_out  ({ackd_session, ackd_cum, ackd_bitmap})
  );

  // Register ring and the register bus
  rudp_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_running   (core_running),
    .reg_valid      (source_reg_valid),
    .top_valid      (top_valid),
    .reg_write      (source_reg_write),
    .reg_addr       (source_reg_addr),
    .reg_wdata      (source_reg_wdata),
    .answer_valid   (answer_valid),
    .answer_data    (answer_data),
    .top_read_data  (top_read_data)
  );

  rudp_revision u_revision (
    .revision (revision)
  );

  rudp_top_registers u_top_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .access_valid       (top_valid),
    .access_write       (source_reg_write),
    .access_addr        (source_reg_addr),
    .access_wdata       (source_reg_wdata[15:0]),
    .read_data          (top_read_data),
    .fragment_count     (fragment_count),
    .padded_count       (padded_count),
    .cut_count          (cut_count),
    .dropped_count      (dropped_count),
    .good_count         (good_count),
    .bad_format_count   (bad_format_count),
    .bad_checksum_count (bad_checksum_count),
    .revision           (revision),
    .ack_port           (ack_port)
  );

  rudp_bus_station #(
    .VALID_WIDTH (4),
    .DATA_WIDTH  (39)
  ) u_register_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (source_reg_valid),
    .data_in   ({source_reg_write, source_reg_addr, source_reg_wdata}),
    .valid_out (reg_valid),
    .data_out  ({reg_write, reg_addr, reg_wdata})
  );

  rudp_bus_station #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (32)
  ) u_answer_station0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (channel_reg_rvalid[0]),
    .data_in   (channel_reg_rdata[0]),
    .valid_out (answer_valid[0]),
    .data_out  (answer_data[0])
  );

  rudp_bus_station #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (32)
  ) u_answer_station1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (channel_reg_rvalid[1]),
    .data_in   (channel_reg_rdata[1]),
    .valid_out (answer_valid[1]),
    .data_out  (answer_data[1])
  );

  rudp_bus_station #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (32)
  ) u_answer_station2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (channel_reg_rvalid[2]),
    .data_in   (channel_reg_rdata[2]),
    .valid_out (answer_valid[2]),
    .data_out  (answer_data[2])
  );

  rudp_bus_station #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (32)
  ) u_answer_station3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .valid_in  (channel_reg_rvalid[3]),
    .data_in   (channel_reg_rdata[3]),
    .valid_out (answer_valid[3]),
    .data_out  (answer_data[3])
  );

  // Channel partitions, west to east
  rudp_channel u_channel0 (
    .clk          (clk),
    .rst_n        (channel_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_chain0),
    .channel_id   (2'd0),
    .frag_valid   (frag_valid[0]),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .credit_valid (channel_credit_valid[0]),
    .credit_count (channel_credit_count[0]),
    .ackd_valid   (ackd_valid[0]),
    .ackd_session (ackd_session),
    .ackd_cum     (ackd_cum),
    .ackd_bitmap  (ackd_bitmap),
    .reg_valid    (reg_valid[0]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (channel_reg_rvalid[0]),
    .reg_rdata    (channel_reg_rdata[0]),
    .mac_valid    (mac0_valid),
    .mac_ready    (mac0_ready),
    .mac_data     (mac0_data),
    .mac_last     (mac0_last)
  );

  rudp_channel u_channel1 (
    .clk          (clk),
    .rst_n        (channel_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain0),
    .scan_out     (scan_chain1),
    .channel_id   (2'd1),
    .frag_valid   (frag_valid[1]),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .credit_valid (channel_credit_valid[1]),
    .credit_count (channel_credit_count[1]),
    .ackd_valid   (ackd_valid[1]),
    .ackd_session (ackd_session),
    .ackd_cum     (ackd_cum),
    .ackd_bitmap  (ackd_bitmap),
    .reg_valid    (reg_valid[1]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (channel_reg_rvalid[1]),
    .reg_rdata    (channel_reg_rdata[1]),
    .mac_valid    (mac1_valid),
    .mac_ready    (mac1_ready),
    .mac_data     (mac1_data),
    .mac_last     (mac1_last)
  );

  rudp_channel u_channel2 (
    .clk          (clk),
    .rst_n        (channel_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain1),
    .scan_out     (scan_chain2),
    .channel_id   (2'd2),
    .frag_valid   (frag_valid[2]),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .credit_valid (channel_credit_valid[2]),
    .credit_count (channel_credit_count[2]),
    .ackd_valid   (ackd_valid[2]),
    .ackd_session (ackd_session),
    .ackd_cum     (ackd_cum),
    .ackd_bitmap  (ackd_bitmap),
    .reg_valid    (reg_valid[2]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (channel_reg_rvalid[2]),
    .reg_rdata    (channel_reg_rdata[2]),
    .mac_valid    (mac2_valid),
    .mac_ready    (mac2_ready),
    .mac_data     (mac2_data),
    .mac_last     (mac2_last)
  );

  rudp_channel u_channel3 (
    .clk          (clk),
    .rst_n        (channel_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain2),
    .scan_out     (scan_out[3:0]),
    .channel_id   (2'd3),
    .frag_valid   (frag_valid[3]),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .credit_valid (channel_credit_valid[3]),
    .credit_count (channel_credit_count[3]),
    .ackd_valid   (ackd_valid[3]),
    .ackd_session (ackd_session),
    .ackd_cum     (ackd_cum),
    .ackd_bitmap  (ackd_bitmap),
    .reg_valid    (reg_valid[3]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (channel_reg_rvalid[3]),
    .reg_rdata    (channel_reg_rdata[3]),
    .mac_valid    (mac3_valid),
    .mac_ready    (mac3_ready),
    .mac_data     (mac3_data),
    .mac_last     (mac3_last)
  );

  // The flow puts the top's own ring_clk flops on chain 4
  assign scan_out[4] = 1'b0;

endmodule
