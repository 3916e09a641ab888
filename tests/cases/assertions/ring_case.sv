// Register ring stimulus for the assertion self-test: a master, a node model, and one fault or reset timing
module ring_case;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid = 1'b0;
  logic [15:0] ring_out_data = '0;
  string       fault;

  rudp_ring_sva #(.NODE_SIDE(1'b1)) u_node_side (.*);
  rudp_ring_sva #(.NODE_SIDE(1'b0)) u_master_side (.*);

  always #20 ring_clk = ~ring_clk;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
  end

  // Node reset, released on the second ring_clk edge after the pin as by a
  // two-flop synchronizer. The early_release fault releases it on the first.
  logic release_meta = 1'b0;
  logic released = 1'b0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      release_meta <= 1'b0;
      released <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      released <= fault == "early_release" ? 1'b1 : release_meta;
    end
  end

  // Node model: takes whole frames, passes others after 2 cycles, answers
  // accesses after 6, drops a frame that arrives while it holds an access.
  // Once released it first looks at the ring on the next edge, and a run
  // with a word there is ignored up to its end.
  logic        armed = 1'b0;
  logic [15:0] frame_in [4];
  int          in_count = 0;
  logic [63:0] frames_queued [$];
  logic [15:0] frame_held [4];
  logic        holding_access;
  int          wait_cycles = 2;
  int          out_count = 0;
  logic        dropping = 1'b0;

  always_comb begin
    holding_access = frames_queued.size() != 0 && frames_queued[0][63:60] == 4'd1 &&
                     frames_queued[0][57:56] == 2'b00 &&
                     (frames_queued[0][59:58] == 2'b01 || frames_queued[0][59:58] == 2'b10);
  end

  always @(posedge ring_clk or negedge released) begin
    if (!released) begin
      armed <= 1'b0;
      in_count = 0;
      frames_queued.delete();
      wait_cycles <= 2;
      out_count <= 0;
      dropping <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      armed <= armed || !ring_in_valid;
      if (ring_in_valid && armed) begin
        if (in_count == 0) begin
          dropping <= holding_access && fault != "passes_dropped";
        end
        frame_in[in_count] = ring_in_data;
        in_count = (in_count + 1) % 4;
        if (in_count == 0 && !dropping) begin
          frames_queued.push_back({frame_in[0], frame_in[1], frame_in[2], frame_in[3]});
        end
      end else begin
        in_count = 0;
      end

      ring_out_valid <= 1'b0;
      if (frames_queued.size() != 0) begin
        {frame_held[0], frame_held[1], frame_held[2], frame_held[3]} = frames_queued[0];
        if (wait_cycles > 0) begin
          wait_cycles <= wait_cycles - 1;
        end else begin
          ring_out_valid <= !(fault == "cut_frame" && out_count == 3);
          ring_out_data <= frame_held[out_count];
          if (frame_held[0][15:12] == 4'd1 && frame_held[0][9:8] == 2'b00) begin
            if ((frame_held[0][11:10] == 2'b01 || frame_held[0][11:10] == 2'b10) &&
                frame_held[1][8:6] <= 3'd4) begin
              if (out_count == 0) begin
                ring_out_data <= {frame_held[0][15:10], fault == "wrong_answer" ? 2'b00 : 2'b01,
                                  frame_held[0][7:0]};
              end else if (out_count >= 2 && frame_held[0][11:10] == 2'b01) begin
                ring_out_data <= 16'hBEEF;
              end
            end else if (out_count == 0) begin
              ring_out_data <= {frame_held[0][15:10], 2'b10, frame_held[0][7:0]};
            end
          end
          out_count <= (out_count + 1) % 4;
          if (out_count == 3) begin
            void'(frames_queued.pop_front());
            wait_cycles <= frames_queued.size() != 0 && frames_queued[0][63:60] == 4'd1 ? 6 : 2;
          end
        end
      end
    end
  end

  // Master: one frame at a time, waiting for each to come back
  task automatic send_frame(input logic [15:0] word0, input logic [15:0] word1,
                            input logic [15:0] word2, input logic [15:0] word3,
                            input bit wait_for_return);
    logic [15:0] words [4];
    words = '{word0, word1, word2, word3};
    for (int i = 0; i < 4; i++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= words[i];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    if (wait_for_return) begin
      @(posedge ring_clk iff ring_out_valid);
      repeat (4) @(posedge ring_clk);
    end
  endtask

  int first_edge;

  initial begin
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
    send_frame(16'h2400, 16'h0101, 16'h1234, 16'h5678, 1'b1);
    send_frame(16'h1411, 16'h0101, 16'h0000, 16'h0000, 1'b1);
    send_frame(16'h1822, 16'h0042, 16'hCAFE, 16'hF00D, 1'b1);
    send_frame(16'h1033, 16'h0042, 16'h0000, 16'h0001, 1'b1);
    send_frame(16'h1477, 16'h0140, 16'h0000, 16'h0000, 1'b1);
    send_frame(16'h1444, 16'h0101, 16'h0000, 16'h0000, fault != "overrun" && fault != "passes_dropped");
    send_frame(16'h3455, 16'h0000, 16'h1111, 16'h2222, 1'b1);

    // Ring reset, then a frame whose first word arrives on edge first_edge,
    // the first rising edge after the release being edge 1. A run with a word
    // on edge 3 is ignored and gets no answer, and a second frame follows it.
    if (fault == "frame_after_reset" || fault == "pass_after_reset") begin
      first_edge = 4;
    end else if (fault == "run_on_release" || fault == "early_release") begin
      first_edge = 3;
    end else begin
      first_edge = 6;
    end
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (first_edge - 2) @(posedge ring_clk);
    send_frame(fault == "pass_after_reset" ? 16'h3466 : 16'h1466, 16'h0003, 16'h0000, 16'h0000,
               first_edge != 3);
    if (first_edge == 3) begin
      repeat (12) @(posedge ring_clk);
      send_frame(16'h1488, 16'h0003, 16'h0000, 16'h0000, 1'b1);
    end
    repeat (10) @(posedge ring_clk);
    $display("ring_case %s done", fault);
    $finish;
  end

endmodule
