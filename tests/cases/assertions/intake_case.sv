// Intake stream stimulus for the assertion self-test, clean or with one fault
module intake_case;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  int          cycle = 0;
  string       fault;
  logic        injected = 1'b0;

  rudp_intake_sva #(.SOURCE_SIDE(1'b1)) u_source_side (.*);
  rudp_intake_sva #(.SOURCE_SIDE(1'b0)) u_sink_side (.*);

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
  end

  // Resets: one at the start, one in mid-traffic
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !(cycle < 4 || (cycle >= 40 && cycle < 44));
  end

  // Sink: ready two cycles in three, low in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= fault == "ready_in_reset" && cycle > 20;
    end else begin
      in_ready <= cycle % 3 != 0;
    end
  end

  // Source: holds each word until it is taken
  always @(posedge clk) begin
    if (!in_valid || in_ready) begin
      in_valid <= cycle >= 6;
      in_data <= in_data + 64'd1;
      in_last <= in_data[1:0] == 2'd3;
    end else if (cycle >= 20 && !injected && fault == "data_changed") begin
      in_data <= ~in_data;
      injected <= 1'b1;
    end else if (cycle >= 20 && !injected && fault == "valid_dropped") begin
      in_valid <= 1'b0;
      injected <= 1'b1;
    end
  end

  initial begin
    #1000;
    $display("intake_case %s done", fault);
    $finish;
  end

endmodule
