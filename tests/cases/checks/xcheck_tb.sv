// Four-state run of rudp_sender from an unknown start, checked for unknown control outputs
`timescale 1ns/1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT rudp_sender
`endif

module xcheck_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 4 * RING_PERIOD;
  localparam int MESSAGE_LIMIT = 20;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in = '0;
  wire  [4:0]  scan_out;

  logic        in_valid = 1'b0;
  wire         in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;

  logic        ack_valid = 1'b0;
  wire         ack_ready;
  logic [31:0] ack_data = '0;
  logic        ack_last = 1'b0;

  wire  [3:0]  mac_valid;
  logic [3:0]  mac_ready = '1;
  wire  [31:0] mac_data [4];
  wire  [3:0]  mac_last;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  `XCHECK_DUT u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .ack_last       (ack_last),
    .mac0_valid     (mac_valid[0]),
    .mac0_ready     (mac_ready[0]),
    .mac0_data      (mac_data[0]),
    .mac0_last      (mac_last[0]),
    .mac1_valid     (mac_valid[1]),
    .mac1_ready     (mac_ready[1]),
    .mac1_data      (mac_data[1]),
    .mac1_last      (mac_last[1]),
    .mac2_valid     (mac_valid[2]),
    .mac2_ready     (mac_ready[2]),
    .mac2_data      (mac_data[2]),
    .mac2_last      (mac_last[2]),
    .mac3_valid     (mac_valid[3]),
    .mac3_ready     (mac_ready[3]),
    .mac3_data      (mac_data[3]),
    .mac3_last      (mac_last[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Words of the retransmit buffer's SRAMs, which the product's defines set
  initial $display("xcheck: retransmit SRAM words %0d", rudp_pkg::RETX_SRAM_WORDS);

  // Clocks, the ring's out of phase with the core's
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3.0;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Unknown outputs
  //
  // Control outputs are those that a neighbour acts on in every cycle.
  // in_ready, ack_ready, mac<k>_valid and ring_out_valid qualify transfers,
  // and a MAC takes mac<k>_last as framing, so an unknown on any of them is
  // an unknown transfer or frame. They are checked at every falling edge of
  // their clock from the first core cycle of reset on. mac<k>_data and
  // ring_out_data are checked only where their valid is high, and scan_out
  // not at all, since it serves only in scan mode.
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int unknown_count [string];
  realtime last_unknown [string];

  task automatic unknown(string name);
    unknowns++;
    unknown_count[name]++;
    last_unknown[name] = $realtime;
    if (unknowns <= MESSAGE_LIMIT) begin
      $error("xcheck: %s is unknown at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(in_ready)) unknown("in_ready");
      if ($isunknown(ack_ready)) unknown("ack_ready");
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(mac_valid[k])) unknown($sformatf("mac%0d_valid", k));
        if ($isunknown(mac_last[k])) unknown($sformatf("mac%0d_last", k));
        if (mac_valid[k] === 1'b1 && $isunknown(mac_data[k])) unknown($sformatf("mac%0d_data", k));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data");
    end
  end

  // MAC words taken, counted at the falling edge before the taking edge
  int mac_words [4] = '{default: 0};
  int datagrams [4] = '{default: 0};

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (mac_valid[k] === 1'b1 && mac_ready[k]) begin
        mac_words[k]++;
        if (mac_last[k] === 1'b1) datagrams[k]++;
      end
    end
  end

  // Ring words as they leave the node
  logic [15:0] ring_answer [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_answer.push_back(ring_out_data);
  end

  // Stimulus
  bit harness_ok = 1'b1;

  task automatic harness_fault(string text);
    harness_ok = 1'b0;
    $error("xcheck: %s", text);
  endtask

  task automatic ring_frame(logic [15:0] words [4]);
    foreach (words[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = words[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic intake_word(logic [63:0] data, logic last);
    int waited = 0;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = data;
    in_last = last;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        harness_fault("in_ready stayed low for 200 cycles");
        break;
      end
    end
    @(posedge clk);
  endtask

  task automatic ack_word(logic [31:0] data, logic last);
    int waited = 0;
    @(negedge clk);
    ack_valid = 1'b1;
    ack_data = data;
    ack_last = last;
    while (ack_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        harness_fault("ack_ready stayed low for 200 cycles");
        break;
      end
    end
    @(posedge clk);
  endtask

  initial begin
    // Both resets at their minimum length, from an unknown state
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(CLK_PERIOD);
        checking = 1'b1;
      end
    join_none
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    // The ring node takes frames from its fourth ring_clk edge after reset
    repeat (4) @(posedge ring_clk);

    // Ring write of CTRL.enable in channel 0, then its answer
    ring_frame('{{4'd1, 2'b10, 2'b00, 8'h5a}, 16'h0000, 16'h0000, 16'h0001});
    for (int waited = 0; waited < 100 && ring_answer.size() < 4; waited++) @(negedge ring_clk);
    if (ring_answer.size() != 4) begin
      harness_fault($sformatf("the ring write came back with %0d words", ring_answer.size()));
    end else if (ring_answer[0][9:8] !== 2'b01) begin
      harness_fault($sformatf("the ring write came back with status %b", ring_answer[0][9:8]));
    end

    // The first fragment after reset is dropped, then one of two words for channel 0
    intake_word(64'h0, 1'b1);
    intake_word({22'd0, 10'd2, 32'd0}, 1'b0);
    intake_word(64'h0123_4567_89ab_cdef, 1'b0);
    intake_word(64'hfedc_ba98_7654_3210, 1'b1);
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;

    for (int waited = 0; waited < 2000 && datagrams[0] == 0; waited++) @(negedge clk);
    if (datagrams[0] != 1 || mac_words[0] != 17) begin
      harness_fault($sformatf("MAC 0 took %0d datagrams in %0d words, not 1 in 17", datagrams[0], mac_words[0]));
    end

    // An acknowledgment of the wrong format, which the receiver drops
    for (int index = 0; index < 10; index++) ack_word(32'h0, index == 9);
    @(negedge clk);
    ack_valid = 1'b0;
    ack_last = 1'b0;

    repeat (100) @(posedge clk);
    checking = 1'b0;

    foreach (unknown_count[name]) begin
      $display("xcheck: %s unknown at %0d samples, the last at %0.3f ns", name, unknown_count[name], last_unknown[name]);
    end
    $display("xcheck: %0d samples, %0d unknown, MAC 0 took %0d words", samples, unknowns, mac_words[0]);
    if (unknowns == 0 && harness_ok && samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #200_000;
    $fatal(1, "xcheck: the run did not end in 200 us");
  end

endmodule
