// Acknowledgment latency stimulus for the assertion self-test: acknowledgments
// at the pins, four stand-in windows and one fault
module latency_case;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ack_valid = 1'b0;
  logic        ack_ready = 1'b0;
  logic [31:0] ack_data = '0;
  logic        ack_last = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid = 1'b0;
  logic [15:0] ring_out_data = '0;
  string       fault;
  int          ack_channel;
  logic        ack_good;

  rudp_ack_latency_monitor u_monitor (.*);

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
  end

  // Stand-in windows: all slots occupied, and one slot acknowledged for one
  // cycle a fixed number of edges after an acknowledgment was taken at the pins
  logic [15:0]     window_acked [4];
  logic [15:0]     all_occupied = '1;
  longint unsigned edge_number = 0;
  longint unsigned change_edges [4][$];
  int              delay [4] = '{6, 6, 6, 6};

  for (genvar channel = 0; channel < 4; channel++) begin : g_window
    rudp_window_probe u_probe (
      .clk        (clk),
      .rst_n      (rst_n),
      .channel_id (2'(channel)),
      .occupied   (all_occupied),
      .acked      (window_acked[channel])
    );
  end

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      window_acked[channel] = '0;
    end
    if (fault == "late") begin
      delay[2] = 8;
    end
  end

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    if (ack_valid && ack_ready && ack_last && (ack_good || (fault == "stray" && ack_channel == 0))) begin
      change_edges[ack_channel].push_back(edge_number + longint'(delay[ack_channel]));
    end
    for (int channel = 0; channel < 4; channel++) begin
      window_acked[channel] <= '0;
      if (change_edges[channel].size() != 0 && change_edges[channel][0] == edge_number) begin
        void'(change_edges[channel].pop_front());
        if (!(fault == "never" && channel == 1)) begin
          window_acked[channel] <= 16'h0001;
        end
      end
    end
  end

  // Acknowledgment datagrams with both checksums
  function automatic logic [15:0] fold(logic [31:0] sum);
    while (sum[31:16] != 16'd0) begin
      sum = sum[15:0] + sum[31:16];
    end
    return sum[15:0];
  endfunction

  typedef logic [31:0] ack_words_t [10];

  function automatic ack_words_t build_ack(int channel, logic [15:0] port, logic [31:0] cum,
                                           bit corrupt);
    ack_words_t w;
    logic [31:0] sum;
    w[0] = {8'h45, 8'h00, 16'd40};
    w[1] = {16'h1234, 16'h4000};
    w[2] = {8'd64, 8'd17, 16'h0000};
    w[3] = 32'hC0A80001;
    w[4] = 32'hC0A80002;
    w[5] = {16'd4000, port};
    w[6] = {16'd20, 16'h0000};
    w[7] = {8'(channel), 8'h01, 16'h0000};
    w[8] = cum;
    w[9] = {16'h00FF, 16'hA5A5};
    sum = 0;
    for (int i = 0; i < 5; i++) begin
      sum += w[i][31:16] + w[i][15:0];
    end
    w[2][15:0] = ~fold(sum);
    sum = w[3][31:16] + w[3][15:0] + w[4][31:16] + w[4][15:0] + 32'h0011 + 32'd20;
    for (int i = 5; i < 10; i++) begin
      sum += w[i][31:16] + w[i][15:0];
    end
    w[6][15:0] = ~fold(sum) == 16'h0000 ? 16'hFFFF : ~fold(sum);
    if (corrupt) begin
      w[9][15:0] = 16'h5A5A;
    end
    return w;
  endfunction

  task automatic send_ack(int channel, logic [15:0] port, logic [31:0] cum, bit corrupt, bit good);
    ack_words_t w;
    w = build_ack(channel, port, cum, corrupt);
    for (int i = 0; i < 10; i++) begin
      @(posedge clk);
      ack_valid <= 1'b1;
      ack_data <= w[i];
      ack_last <= i == 9;
      if (i == 9) begin
        ack_channel <= channel;
        ack_good <= good;
      end
    end
    @(posedge clk);
    ack_valid <= 1'b0;
    ack_last <= 1'b0;
    repeat (3) @(posedge clk);
  endtask


  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    ack_ready <= 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (!(fault == "silent" && channel == 3)) begin
          send_ack(channel, 16'hC350, 32'(round), 1'b0, 1'b1);
        end
        send_ack(channel, 16'hC350, 32'(round), 1'b1, 1'b0);
        send_ack(channel, 16'hC351, 32'(round), 1'b0, 1'b0);
      end
    end

    // ACK_PORT moved by a ring write, answered by a stand-in node
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= 16'h1800;
    @(posedge ring_clk);
    ring_in_data <= 16'h0101;
    @(posedge ring_clk);
    ring_in_data <= 16'h0000;
    @(posedge ring_clk);
    ring_in_data <= 16'h1234;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_out_valid <= 1'b1;
    ring_out_data <= 16'h1900;
    @(posedge ring_clk);
    ring_out_data <= 16'h0101;
    @(posedge ring_clk);
    ring_out_data <= 16'h0000;
    @(posedge ring_clk);
    ring_out_data <= 16'h1234;
    @(posedge ring_clk);
    ring_out_valid <= 1'b0;
    repeat (2) @(posedge ring_clk);
    for (int channel = 0; channel < 4; channel++) begin
      send_ack(channel, 16'hC350, 32'd9, 1'b0, 1'b0);
      if (!(fault == "silent" && channel == 3)) begin
        send_ack(channel, 16'h1234, 32'd9, 1'b0, 1'b1);
      end
    end

    repeat (20) @(posedge clk);
    $finish;
  end

endmodule
