// Channel registers on the register bus, answered two cycles after the access
module rudp_channel_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  input  logic [31:0] next_seq,
  input  logic [31:0] base_seq,
  input  logic        count_sent,
  input  logic        count_resent,
  input  logic        count_applied,
  input  logic        count_dropped,
  input  logic        count_fragment,
  input  logic        channel_idle,
  output logic        enable,
  output logic [7:0]  session,
  output logic [47:0] dst_mac,
  output logic [47:0] src_mac,
  output logic [31:0] src_ip,
  output logic [31:0] dst_ip,
  output logic [15:0] src_port,
  output logic [15:0] dst_port,
  output logic [7:0]  ttl,
  output logic [7:0]  tos,
  output logic [4:0]  timeout_buckets,
  output logic [15:0] timeout_tick,
  output logic        start_load,
  output logic [31:0] start_seq
);

  // Addresses
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] SESSION = 6'h01;
  localparam logic [5:0] DST_MAC_HI = 6'h02;
  localparam logic [5:0] DST_MAC_LO = 6'h03;
  localparam logic [5:0] SRC_MAC_HI = 6'h04;
  localparam logic [5:0] SRC_MAC_LO = 6'h05;
  localparam logic [5:0] SRC_IP = 6'h06;
  localparam logic [5:0] DST_IP = 6'h07;
  localparam logic [5:0] UDP_PORTS = 6'h08;
  localparam logic [5:0] IP_FIELDS = 6'h09;
  localparam logic [5:0] TIMEOUT = 6'h0A;
  localparam logic [5:0] START_SEQ = 6'h0B;
  localparam logic [5:0] NEXT_SEQ = 6'h10;
  localparam logic [5:0] BASE_SEQ = 6'h11;
  localparam logic [5:0] SENT = 6'h12;
  localparam logic [5:0] RESENT = 6'h13;
  localparam logic [5:0] ACK_APPLIED = 6'h14;
  localparam logic [5:0] ACK_DROPPED = 6'h15;
  localparam logic [5:0] FRAGMENTS = 6'h16;

  logic write_access;

  assign write_access = reg_valid && reg_write;

  // Configuration
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (write_access && reg_addr == CTRL) begin
      enable <= reg_wdata[0];
    end
  end

  rudp_channel_register #(.WIDTH(8)) u_session (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == SESSION),
    .write_data (reg_wdata[7:0]),
    .value      (session)
  );

  rudp_channel_register #(.WIDTH(16)) u_dst_mac_hi (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == DST_MAC_HI),
    .write_data (reg_wdata[15:0]),
    .value      (dst_mac[47:32])
  );

  rudp_channel_register #(.WIDTH(32)) u_dst_mac_lo (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == DST_MAC_LO),
    .write_data (reg_wdata),
    .value      (dst_mac[31:0])
  );

  rudp_channel_register #(.WIDTH(16)) u_src_mac_hi (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == SRC_MAC_HI),
    .write_data (reg_wdata[15:0]),
    .value      (src_mac[47:32])
  );

  rudp_channel_register #(.WIDTH(32)) u_src_mac_lo (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == SRC_MAC_LO),
    .write_data (reg_wdata),
    .value      (src_mac[31:0])
  );

  rudp_channel_register #(.WIDTH(32)) u_src_ip (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == SRC_IP),
    .write_data (reg_wdata),
    .value      (src_ip)
  );

  rudp_channel_register #(.WIDTH(32)) u_dst_ip (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == DST_IP),
    .write_data (reg_wdata),
    .value      (dst_ip)
  );

  rudp_channel_register #(.WIDTH(32)) u_udp_ports (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == UDP_PORTS),
    .write_data (reg_wdata),
    .value      ({src_port, dst_port})
  );

  rudp_channel_register #(.WIDTH(16), .RESET_VALUE(16'h4000)) u_ip_fields (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == IP_FIELDS),
    .write_data (reg_wdata[15:0]),
    .value      ({ttl, tos})
  );

  rudp_channel_register #(.WIDTH(21), .RESET_VALUE(21'h10_03E8)) u_timeout (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == TIMEOUT),
    .write_data (reg_wdata[20:0]),
    .value      ({timeout_buckets, timeout_tick})
  );

  // START_SEQ moves the window only while the channel is idle
  logic [31:0] start_value;

  rudp_channel_register #(.WIDTH(32)) u_start_seq (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .write      (write_access && reg_addr == START_SEQ),
    .write_data (reg_wdata),
    .value      (start_value)
  );

  assign start_load = write_access && reg_addr == START_SEQ && channel_idle;
  assign start_seq = reg_wdata;

  // Counters
  logic [31:0] sent;
  logic [31:0] resent;
  logic [31:0] applied;
  logic [31:0] dropped;
  logic [31:0] fragments;

  rudp_channel_counter u_sent (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .increment (count_sent),
    .count     (sent)
  );

  rudp_channel_counter u_resent (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .increment (count_resent),
    .count     (resent)
  );

  rudp_channel_counter u_applied (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .increment (count_applied),
    .count     (applied)
  );

  rudp_channel_counter u_dropped (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .increment (count_dropped),
    .count     (dropped)
  );

  rudp_channel_counter u_fragments (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .increment (count_fragment),
    .count     (fragments)
  );

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      CTRL: read_value = {31'd0, enable};
      SESSION: read_value = {24'd0, session};
      DST_MAC_HI: read_value = {16'd0, dst_mac[47:32]};
      DST_MAC_LO: read_value = dst_mac[31:0];
      SRC_MAC_HI: read_value = {16'd0, src_mac[47:32]};
      SRC_MAC_LO: read_value = src_mac[31:0];
      SRC_IP: read_value = src_ip;
      DST_IP: read_value = dst_ip;
      UDP_PORTS: read_value = {src_port, dst_port};
      IP_FIELDS: read_value = {16'd0, ttl, tos};
      TIMEOUT: read_value = {11'd0, timeout_buckets, timeout_tick};
      START_SEQ: read_value = start_value;
      NEXT_SEQ: read_value = next_seq;
      BASE_SEQ: read_value = base_seq;
      SENT: read_value = sent;
      RESENT: read_value = resent;
      ACK_APPLIED: read_value = applied;
      ACK_DROPPED: read_value = dropped;
      FRAGMENTS: read_value = fragments;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= reg_valid;
    end
  end

  // The answer is cleared in the cycle after it is driven, and during reset
  // so that it is 0 from the start. Other cycles would only load 0 again.
  always_ff @(posedge clk) begin
    if (reg_valid || reg_rvalid || !reset_n) begin
      reg_rdata <= reg_valid && !reg_write ? read_value : '0;
    end
  end

endmodule
