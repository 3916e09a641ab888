// Wrapping 32-bit event counter on a gated clock
module rudp_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        event_hit,
  output logic [31:0] count
);

  logic count_clk;

  // The gate opens during reset as well. A simulation that starts with the
  // reset already low has no reset edge, and only a clock edge clears the count.
  rudp_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_hit || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
