// Acknowledgment stream stimulus for the assertion self-test, clean or with one fault
module ack_case;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ack_valid = 1'b0;
  logic        ack_ready = 1'b0;
  logic [31:0] ack_data = '0;
  logic        ack_last = 1'b0;
  logic [4:0]  release_count = '0;
  int          cycle = 0;
  string       fault;
  int          ready_delay;

  rudp_ack_sva #(.SOURCE_SIDE(1'b1)) u_source_side (.*);
  rudp_ack_sva #(.SOURCE_SIDE(1'b0)) u_sink_side (.*);

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    ready_delay = fault == "ready_late" ? 8 : 3;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !(cycle < 4 || (cycle >= 40 && cycle < 44));
  end

  // Sink: ready a few edges after the reset ends and then always
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      ack_ready <= fault == "ready_in_reset" && cycle > 20;
    end else begin
      if (release_count != 5'd31) begin
        release_count <= release_count + 5'd1;
      end
      ack_ready <= release_count >= 5'(ready_delay) && !(fault == "ready_dropped" && cycle == 30);
    end
  end

  // Source: ten-word datagrams, each word held until taken
  always @(posedge clk) begin
    if (!ack_valid || ack_ready) begin
      ack_valid <= cycle >= 6 && cycle % 13 != 0;
      ack_data <= ack_data + 32'd1;
      ack_last <= ack_data % 10 == 9;
    end
  end

  initial begin
    #1000;
    $display("ack_case %s done", fault);
    $finish;
  end

endmodule
